Release run of 1.4.1
====================

Release 1.4.1 is commit 24055d7: release 1.4 with the register port mended
at a core reset and no core reset in a clock-gate enable
(``runs/register_port_reset.rst``). The release run took a fresh clone of
it beside the locked limits, with an empty build folder and an empty
``HOME`` (``env -i`` with the path and the kit's variables), and ran ``make
signoff SIGNOFF_THREADS=8`` and then ``make handoff`` once, on 2026-12-22,
in 41 minutes for both. The build reproduced the layouts of runs t141
and so141 byte for byte: both routed DEFs and the partition's timing views
at the three corners. The partition's layout is release 1.4's.

Sign-off
--------

``make signoff`` passed at both levels with the release bars, and every own
check passed::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults
        note: nothing fails under the pending row sos_top:crossings:reset/rst_n in signoff 1.6d: remove the row if its fault is mended
    scan_shift: PASS (24 chains, 17404 flops, each shifted its own pattern through)
    reset_x: PASS (desc_ready, load_ready, res_valid, cfg_ack known from the fourth cycle of reset on)
    reset_data: PASS (every synchronized reset reaches reset pins and the allowed endpoints alone)
    flat_timing func slow: setup 0.125 ns (total 0.000), hold 0.259 ns (total 0.000)
    flat_timing func fast: setup 2.474 ns (total 0.000), hold 0.071 ns (total 0.000)
    flat_timing shift slow: setup 0.167 ns (total 0.000), hold 0.259 ns (total 0.000)
    flat_timing shift fast: setup 5.072 ns (total 0.000), hold 0.071 ns (total 0.000)
    clock_tree clk: 17348 sinks, insertion 3.120 ns, skew 0.527 ns        (slow)
    clock_tree clk: 17348 sinks, insertion 1.368 ns, skew 0.248 ns        (fast)
    cell_account sos_part: placed cells, fillers apart                22335     378032.1
    cell_account sos_top: placed cells, fillers apart                 22175     503604.9
    spare_reach sos_top: PASS (13632 logic cells within 250 um of a spare of each of 10 kinds, farthest 217.7 um; 148 control registers within 200 um)
    make signoff: PASS (sos_part and sos_top signed off, every own check passed)

``signoff/pending`` holds one row, a 'tool:' row for the crossing check's
reset entry, which passes; the command notes that nothing fails under it.
Both levels passed the goals and the record check against
``runs/signoff.csv``. The mutants check drew the top's survivor 29, which
``make formal`` proves redundant (``runs/mutants.rst``).

Hand-off
--------

``make handoff`` wrote 24 files, the lists of spares among them (448
spares in 28 clusters a partition, 592 in 37 in the top), and its views
passed. Its model check failed on one of 40 pairs, the partition's load
inputs at the slow corner's hold, by the same figure as in release 1.4,
since the partition is the same::

    handoff: PASS (24 files)
    sos_part  func  slow   ld       hold     0.529    0.557    +28.1 OUTSIDE
    sos_top   shift slow   scan     hold     0.388    0.389     +1.2 ok
    model_timing: FAIL (1 of 40 pairs outside +20 and -50 ps or missing, 0 problems in the sessions)

The top's scan inputs, outside the bound in release 1.4 (+21.0 ps), now lie
within +1.2 ps. The 39 other pairs lie within +17.1 and -28.3 ps.

Before and after
----------------

The partition is unchanged. Release 1.4's figures are those of its release
run (commit 7cc4aa9), release 1.4.1's those of this run.

.. list-table::
   :header-rows: 1

   * - ``sos_top``
     - 1.4
     - 1.4.1
   * - setup, slow corner, sign-off and flat (ns)
     - +0.073, +0.074
     - +0.125, +0.125
   * - hold, fast corner, sign-off and flat (ns)
     - +0.094, +0.074
     - +0.071, +0.071
   * - shift, slow corner setup and fast corner hold, flat (ns)
     - +0.269, +0.074
     - +0.167, +0.071
   * - clock insertion, skew, slow corner, flat (ns)
     - 3.104, 0.507
     - 3.120, 0.527
   * - placed cells: function, spares (clusters)
     - 21,842, 560 (35)
     - 21,583, 592 (37)
   * - hold cells
     - 1,170
     - 1,004
   * - decap cells, capacitance
     - 39,217, 1.334 nF
     - 39,397, 1.339 nF
   * - global route over the adjusted capacity (tracks)
     - 50, none over the raw tracks
     - 62, one gcell edge over its raw tracks
   * - power, typical corner, block (mW)
     - 147.15
     - 147.04
   * - IR drop
     - 0.141%
     - 0.116%
   * - scan flops, 24 chains
     - 17,398
     - 17,404
   * - spare reach, farthest logic cell (um)
     - 220.3
     - 217.7

The block places 111,515 cells (release 1.4: 111,742), of them 2,384
spares.

Not checked
-----------

- The top's extra DRC rules ran after this run with ``make drc-full-top`` on
  its build (run drc141, no marker, ``runs/drc_full.rst``); the release bars
  run the kit's main rules only.
- What ``runs/register_port_reset.rst`` lists under "Not checked".
