Release run of 1.2
==================

Release 1.2 is commit a1bbd76. The release run took a fresh clone of it
beside the locked limits, with an empty build folder and an empty ``HOME``
(``env -i`` with the path and the kit's variables), and ran ``make signoff
SIGNOFF_THREADS=8`` and then ``make handoff`` once, on 2026-12-21. The build
reproduced the layouts of run z16 byte for byte (the routed DEF of both
levels), on which ``runs/signoff.csv`` had been recorded.

An earlier release build of commit 5a00bc3 was stopped after its partition's
sign-off failed the antenna check on one SRAM address net (227 against 200)
and the record check on the figures that the recovery moved. The causes were
mended in f7e0461, 54c34a3 and a1bbd76 (``recovery.rst``).

Sign-off
--------

``make signoff`` took 52.6 minutes (3,154 s). The partition passed with the
release bars and every own check passed, but the top failed one check, so
release 1.2 is not signed off::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  electrical   11 of 19 items passed, 671 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew10994/X 392.5 fF (at most 300)
        fail slew/func/slow_1p08V_125C: 1 pins over; worst max_cap10335/A 2.519 ns (at most 2.507)
    SIGNOFF FAIL sos_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults
    check_pins: PASS (497 pins and the die area equal tests/cases/sos_top_pins_1_1.tsv)
    read_latency: PASS (5 register stages from the bank address to the interpolated sample in 2 lanes)
    scan_shift: PASS (24 chains, 17104 flops, each shifted its own pattern through)
    reset_x: PASS (desc_ready, load_ready, res_valid, cfg_ack known from the fourth cycle of reset on)
    flat_timing func slow: setup 0.154 ns (total 0.000), hold 0.278 ns (total 0.000)
    flat_timing func fast: setup 2.641 ns (total 0.000), hold 0.086 ns (total 0.000)
    flat_timing shift slow: setup 0.154 ns (total 0.000), hold 0.316 ns (total 0.000)
    flat_timing shift fast: setup 5.518 ns (total 0.000), hold 0.086 ns (total 0.000)
    clock_tree clk: 17047 sinks, insertion 2.899 ns, skew 0.463 ns        (slow)
    clock_tree clk: 17047 sinks, insertion 1.278 ns, skew 0.223 ns        (fast)
    cell_account sos_part: placed cells, fillers apart      21437     366875.3
    cell_account sos_top: placed cells, fillers apart       21300     489813.6
    make signoff: FAIL (1 failed)

The same net fails at the typical and fast corners and in the shift mode.
The flow's final report of the top counts about 130 capacitance misses,
nearly all on the SRAM read data pins, which sign-off holds to the
constraints' limit in place of the macro's own, so this net was not told
apart before the run. ``signoff/pending`` lists it. Both levels passed the
goals (``placed_cells``, ``power_mw``, die area and the region rate) and the
record check against ``runs/signoff.csv``. The top's global route ended 43
tracks over its adjusted capacity.

The kit's extra DRC rules, which the release bars leave out, ran once on the
same partition layout (run z16's build): 862 rules, no marker, 2,385 s.

Hand-off
--------

``make handoff`` took 195 s and passed with 22 files; no withdrawn shape is in
any of them, and the timing models agree with the layout within +7.7 and
-21.4 ps at each port group's worst path::

    handoff: sos_part fast clock insertion 0.437 to 0.609 ns at 3049 register clock pins
    handoff: sos_top fast clock insertion 0.462 to 1.252 ns at 4930 register clock pins
    model_timing: PASS (40 pairs within +20 and -50 ps)
    handoff: PASS (22 files)

Before and after
----------------

Release 1.1's figures are those of its release run (commit 114e456, release
1.0's partition and the ECO'd top). Setup and hold are sign-off's, the top's
on the partition's timing views; insertion and skew are the flat check's at
the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sos_part`` 1.1
     - ``sos_part`` 1.2
     - ``sos_top`` 1.1
     - ``sos_top`` 1.2
   * - placed cells
     - 23,266
     - 21,437
     - 23,296
     - 21,300
   * - synthesized logic, flops and clock gates
     - 17,860
     - 17,074 (with 266 remapped)
     - 14,580 (folded)
     - 13,533 (with 98 remapped)
   * - repair buffers (slew, load, fanout; timing)
     - 1,208; 1,004
     - 999; 991
     - 2,195; 2,417 (folded)
     - 2,355; 2,096
   * - hold cells
     - 611
     - 400
     - 1,552 (folded)
     - 1,036
   * - clock tree
     - 646
     - 755
     - 1,103 (folded)
     - 1,077
   * - ties
     - 1,260
     - 513
     - 928 (folded)
     - 528
   * - cell area (um2)
     - 382,053
     - 366,875
     - 502,407
     - 489,814
   * - power (mW, typical; the top's with its partitions)
     - 32.79
     - 29.03
     - 154.23
     - 136.35
   * - flops, clock tree, combinational, SRAMs (mW)
     - 14.29, 4.48, 6.29, 7.74
     - 11.78, 3.60, 5.99, 7.66
     - 14.06, 6.93, 1.01, 132.24 (with partitions)
     - 11.75, 6.44, 0.96, 117.20 (with partitions)
   * - setup, slow corner (ns)
     - +0.572
     - +0.470
     - +0.039
     - +0.153 (flat +0.154)
   * - hold, fast corner (ns)
     - +0.088
     - +0.087
     - +0.078
     - +0.069 (flat +0.086)
   * - clock insertion, skew (ns)
     -
     -
     - 3.002, 0.558
     - 2.899, 0.463
   * - global route overflow (tracks)
     - 0
     - 0
     - 150 (release 1.0)
     - 43
   * - wire length (m)
     - 1.235
     - 1.098
     - 3.391
     - 3.353
   * - IR drop
     - 0.089%
     - 0.058%
     - 0.091%
     - 0.090%

"Folded" marks the cell kinds of release 1.1's function built with release
1.0's flow (breakdown-1), since the ECO'd top of release 1.1 was not counted
by kind. The pictures are ``sos_part_routed.png`` and ``sos_top_routed.png``.

Worst paths
-----------

``make worst-paths`` on the sign-off runs' netlists and parasitics::

    worst_paths sos_top slow
       slack stages  launch capture    data  start                              end
       0.154     15   1.204   2.735   6.667  flop u_regs.held_addr[]           flop u_regs.read_hold[]
       0.161     23   2.748   2.799   7.562  flop u_row_lo.east_s0_q[]         flop u_row_lo.east_s[]
    worst_paths sos_part slow
       0.469     38   1.348   1.335   7.399  flop u_lane1.stage_channel[][2]   flop u_lane1.sum_squares[]
       0.471     44   1.316   1.336   7.342  flop u_lane0.u_isqrt.state_q[][4] flop u_lane0.u_isqrt.root[]
    worst_paths sos_top fast
       0.086      3   1.109   0.000   0.255  flop u_regs.row_step[]            port scan_out[17]
       0.087      3   1.163     inf   0.232  flop u_part0/...read_low_q        SRAM u_part0

Not run or not met
------------------

The top failed sign-off's electrical check on one net, and its global route
ended 43 tracks over. Neither was mended, since the run ended too late in
the session for another. The partition's extra DRC rules ran on run z16's
build, not on the release build, which reproduces it byte for byte. Density
and fill were not checked. The partition's draw left survivors 1 and 14
unanswered (``mutants.rst``).
