Top routing
===========

The first placement of the top estimated 1,534 tracks over capacity, most of
them over the numerator map. The first global route with the top's trunk gave
3,485 tracks over the router's adjusted capacity (Metal2 1,613, Metal3
1,516), in two places. The strip between the west partitions and the die's
side carried the command bus and the load address north, and the south band's
strip over the numerator map carried the combine logic's buses::

    [INFO GRT-9010] 2911 gcell edges exceed the adjusted capacity by 3485 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2505.6, 158.4) (2534.4, 187.2) um: 120% of what detailed routing can fill

The placer had put ``u_row_hi``'s command registers at x = 700 um and
``u_seq``'s at 2,800 um, so their nets ran straight over the partitions, and
171 of their repeaters had landed in the side strips against 49 in the
central channel.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - change
     - tracks over capacity, first route
     - where the rest lay
   * - first trunk, stock floorplan
     - 3,485
     - west strip, strip over the numerator map
   * - side strips closed to cells, registers on nets between the bands held
       within 200 um of the channel's ends, Metal3 reserve 0.3
     - 2,006
     - central channel, its south end
   * - those registers within 400 um, score-map halo 10 um on the pin edge
     - 686
     - south end of the channel
   * - score maps 500 um apart about the channel's axis
     - 70
     - south end of the channel, hub
   * - Metal2 reserve 0.45
     - 226
     - the same (the figures move by some hundreds from run to run)

With the maps apart, the band keeps its full height under the channel's south
end, where the channel's nets turn east and west. The strip above each map
(157 um) holds the combine logic.

Nets through the channel
------------------------

Detailed routing of those layouts was clean, but the routed top missed 951
load limits and 301 slew limits once extracted, and the post-route repair
that should have mended them ripped up 2,378 nets and did not route
(4,728 violations left, then 1,550 faults in extraction). The worst drivers
carried 0.5 to 0.64 pF on nets such as::

    wire11357 net net11322 sinks 2 bbox x 1955..2047 y 325..2514 routed length 2487 um

These were nets through the central channel with one buffer at each band and
nothing between. The channel's exclusive region, which keeps logic out of
the channel, also kept the repairs after placement from putting new
repeaters in it. The region is now opened before each repair and closed
again, with the new repeaters and those left over a partition near the
channel, before each legalization; the flow's own repair at global route is
replaced by one that does this (``top_global_route.tcl``). The channel then
held 489 repeaters against 238, and the repair after routing touched 530
nets and routed clean.

.. list-table::
   :header-rows: 1

   * - layout
     - over capacity after the global-route repair
     - DRC after detailed route
     - load / slew misses, extracted
     - setup, slow (ns)
     - hold, fast (ns)
   * - channel closed to repairs
     - 1,743
     - 0, then the repair's route failed
     - 951 / 301
     - -0.465
     - +0.069
   * - channel opened to repairs (commit bd40ca1)
     - 1,786
     - 0
     - 130 / 0 (128 on the maps' read data pins)
     - +0.036
     - +0.092
   * - ports buffered, capture registers at the maps, two repair rounds
       after routing (commit 77b2532)
     - 1,691
     - 0
     - 128 / 0 (all on the maps' read data pins)
     - +0.067
     - +0.114

Slack and limits are the project's stage report after the post-route repair
(``6_final_report.log``), with the slow corner's capacitance 12% over the
rules' nominal value. On 77b2532 the den map's read path had missed by
0.13 ns in a trial, its capture registers standing up to 1,000 um from the
pins behind a one-unit buffer, so each map's capture registers are now held
in a 60 um strip along its pin edge. Sign-off had found 43 ports without a
buffer of their own, and the ports are now buffered before the bands are
drawn. A second repair round after routing mends what rerouting pushes over a
limit again (one net at 0.32 pF).

The global route still ends over the adjusted capacity by 1,691 tracks, all
within the raw tracks, 1,475 of them on Metal2 in the central channel, whose
522 repeaters need its upright tracks for their pins. Detailed routing
resolves them without a violation. The adjusted capacity keeps 45% of
Metal2, 30% of Metal3 and 10% of the upper layers in reserve. A smaller
Metal2 reserve for the channel alone, set as a region adjustment, took the
overflow to 3,886 tracks and was dropped, and a Metal2 reserve of 0.3 over
the whole die gave 1,375, within the spread between runs.
