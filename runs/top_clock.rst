Clock line-up of the top on fixed aims
======================================

Release 1.2 lined up the groups that the top's trunk feeds (each band's
registers, each pair of partitions, the score maps) by adding delay stages
until every group's latest sink met the latest sink of all. That maximum
jumps when one sink moves, and both score maps hung on one tap whose two
clock pins came 0.2 to 0.5 ns apart. Top builds on partition views a few
picoseconds apart gave flat skews of 0.43, 0.65 and 1.11 ns at the slow
corner (runs z16, z14 and a build of 54c34a3).

Release 1.2.1 lines every group up on an aim of its own from the plan's
clock budget (``doc/plan.rst``, section "Clock budget"): the bands' mean
register arrival at 3.00 ns on extracted wires, the partitions 0.12 ns after
it and the score maps 0.30 ns ahead, each score map on a tap of its own.
Its design review is C1 to C6 of ``doc/design_review.rst``. The runs below
were built with ``make part-final top-final`` on release 1.2's partition,
whose views came out byte for byte release 1.2's in every run, and the runs
marked z on the views of the partition build of run z14. Figures are the
flow's own, at the slow corner unless marked, with the views' insertion
under the 5% late derate from run k6 on.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - run
     - change
     - result
   * - k1
     - fixed aims (2.85 ns placed, 2.93 routed), a tap for each map
     - flat 3.175 ns, skew 0.553 ns. The routed pass resized a map's tap
       driver, whose 900 um net was then routed anew: the maps, 0.09 ns
       apart when measured, ended 0.23 ns apart.
   * - k3
     - the routed pass keeps tap drivers, and reroutes only the nets whose
       pins changed
     - maps 0.17 ns apart: stages put in on the routed layout landed 60 to
       70 um from their taps in the full band, on wires the measurement
       did not see
   * - k4
     - placed aims off by each kind's routing shift, routed stages only for
       three quarters of a stage
     - skew 0.490 ns, maps 0.035 ns apart; 105 tracks over on global
       route, with 16 map stages in the channel's mouth
   * - k5
     - each map's tap halfway to its pin, above the map
     - 37 tracks over; maps 0.02 ns apart on the placement estimate
   * - k6
     - review findings C1 to C5 (taps known by their first driver, groups
       held to the budget after the last change, derated views)
     - skew 0.566 ns, 21,810 placed cells, 412 more hold cells than
       release 1.2, most at the row ports and the sequencer
   * - k7, k9
     - aim 3.00 ns, shifts per band; routed trims by size
     - stopped by the budget: a band's latest sink 0.167 ns after its mean
       against 0.15, and a stage resized on the routed layout came out
       0.08 ns later than measured
   * - k10
     - partitions 0.12 ns after the bands; no resizing on the routed
       layout; the electrical stop and repair rounds merged
     - skew 0.556 ns, 21,951 placed cells (goal 21,900); 1,610 hold
       cells on global routes against 633 in release 1.2
   * - k10z
     - as k10, on z14's views
     - stopped by the budget: the north band 0.062 ns off the shared
       offset against 0.06, which the budget's 0.08 then allowed
   * - k11, k12 and z
     - gates moved at 50 ps off their band's median in place of 0.1 ns,
       then one gate a net
     - k11 21,548 cells; on z14's views the gate moves scrambled the south
       band (sinks 0.78 ns apart) and the budget stopped the build
   * - k13, k13z
     - gates moved only onto nets within 150 um
     - both passed; 21,925 cells on release 1.2's views, 1,590 hold cells
       on global routes, 336 of their ends on the sequencer's working
       copies
   * - k14, k14z
     - hold padded on global routes to 0.07 ns in place of 0.1 ns
     - both passed; kept (commit 4f16922)

The k6 analysis traced the extra hold cells to two paths. The sums that
return from the partitions to the row ports lost the 0.16 ns by which
release 1.2's partitions trailed the south band, which the partitions' lag
of 0.12 ns gives back. The sequencer's working copies take their data
straight from the register block's flops with about 0.07 ns of hold, and
each build's band tree sets which of them fall under the margin (129 ends
in release 1.2, 326 to 336 in k10 to k13).

Robustness
----------

The same commit built on two sets of partition views, release 1.2's and
run z14's, whose slow view differs in its timing by up to a few
picoseconds and gave release 1.2's flow a flat skew of 0.651 against
0.432 ns. Figures from the flow's final reports (``6_final_clock.log``,
``6_final_report.log``)::

    k14  (release 1.2's views)  corner slow: flat insertion 3.208 ns, flat skew 0.542 ns
    k14z (z14's views)          corner slow: flat insertion 3.237 ns, flat skew 0.577 ns

.. list-table::
   :header-rows: 1

   * - figure
     - k14
     - k14z
     - difference
   * - flat insertion, slow corner
     - 3.208 ns
     - 3.237 ns
     - 0.029 ns
   * - flat skew, slow corner
     - 0.542 ns
     - 0.577 ns
     - 0.035 ns
   * - flat insertion and skew, fast corner
     - 1.417, 0.269 ns
     - 1.407, 0.267 ns
     - 0.010, 0.002 ns
   * - setup, slow corner
     - +0.052 ns
     - +0.332 ns
     -
   * - hold, fast corner
     - +0.070 ns
     - +0.100 ns
     -
   * - placed cells
     - 21,793
     - 21,640
     -
   * - global route, tracks over
     - 46
     - 56
     -

Both figures move by well under the 0.1 ns that the change aims at.
Release 1.2's line-up had given 0.432 and 0.651 ns of skew on these two
sets of views (runs z16 and z14). Every group ended within 0.08 ns of the offset that the groups share,
the two score maps within 0.06 and 0.01 ns of each other.

At 8.0 ns
---------

The 125 MHz grade (release 1.3) re-derives the budget for the grade's
0.66 ns and the partition's 0.35 ns SRAM lead (``doc/plan.rst``, section
"Clock budget", and ``runs/speed_grade.rst``). The same commit, f50acce,
was built on the grade's partition views (run t80f) and on release 1.2.1's
(run k21d), whose partition was built at 8.5 ns with a 0.3 ns SRAM lead.
Figures from the flow's final reports::

    t80f (1.3's views)    corner slow: flat insertion 3.206 ns, flat skew 0.547 ns
    k21d (1.2.1's views)  corner slow: flat insertion 3.205 ns, flat skew 0.505 ns

.. list-table::
   :header-rows: 1

   * - figure
     - t80f
     - k21d
     - difference
   * - flat insertion, slow corner
     - 3.206 ns
     - 3.205 ns
     - 0.001 ns
   * - flat skew, slow corner
     - 0.547 ns
     - 0.505 ns
     - 0.042 ns
   * - flat insertion and skew, fast corner
     - 1.398, 0.259 ns
     - 1.411, 0.255 ns
     - 0.013, 0.004 ns
   * - setup, slow corner (flow)
     - +0.056 ns
     - +0.118 ns
     -
   * - hold, fast corner (flow)
     - +0.064 ns
     - +0.092 ns
     -
   * - placed cells, of them hold cells
     - 21,674, 910
     - 21,756, 1,006
     -

The line-up moves by at most 0.042 ns between the two sets of views. The
group means ended within 0.038 ns (t80f) and 0.067 ns (k21d, the north
band) of the shared offset, against the budget's 0.075 ns. An earlier
build of the grade's first budget on release 1.2.1's views (run k21) had
stopped at its 0.05 ns for the north band, 0.065 ns off, which set the
tolerance.

With spares and decap
---------------------

Release 1.4 adds spare flops to both levels' trees and aims the groups at
3.05 ns (``runs/spares_decap.rst``). Its commit e4cd605 was built on its own
partition views (run t14u) and on release 1.3's (run k14, views rebuilt from
1e20822). Figures from the flow's reports after the tree's stage, where both
builds ran::

    t14u (1.4's views)    corner slow: flat insertion 3.304 ns, flat skew 0.599 ns
    k14 (1.3's views)     corner slow: flat insertion 3.299 ns, flat skew 0.562 ns

.. list-table::
   :header-rows: 1

   * - figure, after the tree
     - t14u
     - k14
     - difference
   * - flat insertion, skew, slow corner
     - 3.304, 0.599 ns
     - 3.299, 0.562 ns
     - 0.005, 0.037 ns
   * - flat insertion, skew, fast corner
     - 1.552, 0.257 ns
     - 1.527, 0.228 ns
     - 0.025, 0.029 ns
   * - routed group means, off the shared offset
     - -0.058 to +0.051 ns
     - -0.034 to +0.042 ns
     -

Once routed, t14u ended at 3.276 ns of insertion and 0.539 ns of skew at the
slow corner (1.433 and 0.249 ns at the fast). k14's group means ended within
0.042 ns of their shared offset, but the flow stopped at its final report on
the south band's spread::

    [WARNING FLW-0136] clk_south: latest sink 0.212 ns after the mean

against the budget's 0.20 ns, so k14 wrote no routed layout and no routed
flat figures. Its latest sink arrived at 3.330 ns and its earliest group at
2.758 ns. The line-up moves by at most 0.037 ns between the two sets of
views after the tree; the south band's latest sink on release 1.3's views
stands as a weak point of the budget, not of the released layout.

Not checked
-----------

The builds' figures are the flow's own, on its extraction and the
partition's views. Sign-off's flat clock check ran only in the release run,
on release 1.2's partition. Skew is higher than release 1.2's 0.432 ns in
the same flow report (0.463 ns at sign-off), since the groups are lined up
on their means and no longer on their latest sinks; the budget bounds it at
0.66 ns.
