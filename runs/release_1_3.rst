Release run of 1.3
==================

Release 1.3, the block's 125 MHz grade, is commit 1e20822. The release run
took a fresh clone of it beside the locked limits, with an empty build folder
and an empty ``HOME`` (``env -i`` with the path and the kit's variables), and
ran ``make signoff SIGNOFF_THREADS=8`` and then ``make handoff`` once, on
2026-12-21. The build reproduced the layouts on which ``runs/signoff.csv``
had been recorded (partition p80k, top t80f) byte for byte: both routed
DEFs and the partition's timing views at the three corners.

Release 1.3 keeps release 1.2.1's RTL, function, outline, pins and pin order
and the testbench lock, and is laid out anew at both levels at 8.0 ns
(``runs/speed_grade.rst``): synthesis and repair at the new period, the
partition's SRAMs clocked 0.35 ns ahead of their lane registers, the
partition's load and scan pins given the share of the period that the top's
wires take, the top's clock budget re-derived for 0.66 ns, and the
sequencer's working copies clocked ahead of their sources
(``runs/top_hold_cells.rst``).

Sign-off
--------

``make signoff`` took 54.8 minutes (3,286 s). Both levels passed with the
release bars and every own check passed::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults
    check_pins: PASS (497 pins and the die area equal tests/cases/sos_top_pins_1_1.tsv)
    read_latency: PASS (5 register stages from the bank address to the interpolated sample in 2 lanes)
    scan_shift: PASS (24 chains, 17104 flops, each shifted its own pattern through)
    reset_x: PASS (desc_ready, load_ready, res_valid, cfg_ack known from the fourth cycle of reset on)
    flat_timing func slow: setup 0.136 ns (total 0.000), hold 0.252 ns (total 0.000)
    flat_timing func fast: setup 2.511 ns (total 0.000), hold 0.064 ns (total 0.000)
    flat_timing shift slow: setup 0.136 ns (total 0.000), hold 0.252 ns (total 0.000)
    flat_timing shift fast: setup 4.818 ns (total 0.000), hold 0.064 ns (total 0.000)
    clock_tree clk: 17047 sinks, insertion 3.026 ns, skew 0.511 ns        (slow)
    clock_tree clk: 17047 sinks, insertion 1.324 ns, skew 0.245 ns        (fast)
    cell_account sos_part: placed cells, fillers apart                21758     369279.4
    cell_account sos_top: placed cells, fillers apart                 21674     495186.0
    make signoff: PASS (sos_part and sos_top signed off, every own check passed)

``signoff/pending`` was empty. Both levels passed the goals
(``placed_cells`` at most 22,550, ``power_mw`` at most 33.4 and 157 mW, die
area and the region rate) and the record check against
``runs/signoff.csv``. Power is that of the sustained workload with the core
clock at 8.0 ns, which the sign-off command takes from the design's clocks.
The flow's final electrical reports found no miss at either level or corner;
the SRAM read data loads were at most 9.0 fF (partition) and 8.0 fF (score
maps) at the slow corner. The measured skew (0.511 ns) and the partition's
power (30.85 mW) lie under the exactly scaled 0.6588 ns and 33.36 mW too.

Hand-off
--------

``make handoff`` took 229 s and passed with 22 files, written from the
released layouts with the grade's constraints (``clk`` at 8.0 ns); no
withdrawn shape is in any of them, and the timing models agree with the
layout within +8.8 and -15.7 ps at each port group's worst path::

    handoff: sos_top slow clock insertion 1.244 to 3.045 ns at 4930 register clock pins
    handoff: sos_top fast clock insertion 0.514 to 1.317 ns at 4930 register clock pins
    model_timing: PASS (40 pairs within +20 and -50 ps)
    handoff: PASS (22 files)

Before and after
----------------

Release 1.2.1's figures are those of its release run (commit 8327919) at
8.5 ns, release 1.3's those of this run at 8.0 ns. Setup and hold of the top
are sign-off's on the partition's timing views, and flat; insertion and skew
are the flat check's.

The block places 108,706 cells (release 1.2.1: 107,541).

.. list-table::
   :header-rows: 1

   * - figure
     - ``sos_part`` 1.2.1
     - ``sos_part`` 1.3
     - ``sos_top`` 1.2.1
     - ``sos_top`` 1.3
   * - period (ns)
     - 8.5
     - 8.0
     - 8.5
     - 8.0
   * - setup, slow corner (ns)
     - +0.470
     - +0.161
     - +0.139 (flat +0.113)
     - +0.139 (flat +0.136)
   * - hold, fast corner (ns)
     - +0.087
     - +0.106
     - +0.069 (flat +0.068)
     - +0.064 (flat +0.064)
   * - clock insertion, skew, slow corner (ns), flat
     -
     -
     - 3.034, 0.513
     - 3.026, 0.511
   * - clock insertion, skew, fast corner (ns), flat
     -
     -
     - 1.339, 0.251
     - 1.324, 0.245
   * - placed cells
     - 21,437
     - 21,758
     - 21,793
     - 21,674
   * - hold cells
     - 400
     - 611
     - 1,572
     - 910
   * - cell area (um2)
     - 366,875
     - 369,279
     - 499,640
     - 495,186
   * - power, typical corner, sustained workload (mW)
     - 29.03 (117.6 MHz)
     - 30.85 (125 MHz)
     - 136.50 with the partitions (117.6 MHz)
     - 145.06 with the partitions (125 MHz): clock 7.04, flops 12.47,
       combinational 1.01, partitions and SRAMs 124.54
   * - static IR drop, worst rail
     - 0.058%
     - 0.072%
     - 0.150%
     - 0.172%
   * - global route overflow (tracks over the adjusted capacity)
     - 0
     - 3
     - 46 (Metal2 36, Metal3 8, Metal5 2)
     - 54 (Metal2 50, Metal3 3, Metal5 1)
   * - flow's final electrical report, slow and fast
     - no miss
     - no miss, read data at most 9.0 fF
     - no miss, read data at most 7.0 fF
     - no miss, read data at most 8.0 fF
   * - sign-off electrical check
     - PASS, 19 of 19
     - PASS, 19 of 19
     - PASS, 19 of 19
     - PASS, 19 of 19
   * - wire length (m)
     - 1.098
     - 1.120
     - 3.340
     - 3.340

Of the partition's 321 more cells, 211 are hold cells at the SRAM inputs,
whose margin on extracted wires is 0.065 ns in place of 0.05 ns, and the
rest repair for the shorter period. The top's hold cells fall from 1,572 to 910, since the
sequencer's working copies are clocked 0.15 ns ahead of their sources and
no longer take their hold from cells; the freed cells went to setup repair
and the top places 119 fewer cells.

Worst paths
-----------

From ``make signoff``'s ten worst paths of each level::

    worst_paths sos_part slow: 10 worst paths
       slack stages  launch capture    data  start                              end
       0.160     35   1.340   1.357   6.952  flop u_lane0.u_isqrt.state_q[][21]  flop u_lane0.u_isqrt.state_q[][26]
       0.181      4   0.968   1.354   7.518  SRAM u_lane1                        flop u_lane1.u_bank.read_data[]
    worst_paths sos_top slow: 10 worst paths
       0.136     12   1.338   3.034   5.952  flop u_regs.held_addr[]             flop u_regs.read_hold[]
       0.147     25   3.038   3.023   7.063  flop u_seq.config_busy              flop u_regs.read_hold[]
       0.154     13   2.999   2.994   7.047  flop u_seq.config_first             flop u_seq.cmd_data[]
    worst_paths sos_top fast: 10 worst paths
       0.064      1   0.000   0.506   0.575  port cfg_addr[12]                   flop u_regs.held_addr[]

The top's setup minimum is the register port's crossing, bounded at 8.0 ns
(its read multiplexer, the worst class at 8.0 ns on release 1.2.1's layout,
``runs/speed_grade.rst``); the partition's is a stage of the lanes' square
root, with the SRAM read data next. The hold minimum is a register port
input.

Pictures
--------

``runs/sos_top_routed.png`` is the top of this run and
``runs/sos_part_routed.png`` its partition. The red triangles below the
die's south edge and the pink bands beside its west and east edges are the
picture tool's markers of the top's pins, drawn outside the die.

Not met or not checked
----------------------

- The top's global route ends 54 tracks over its adjusted capacity, not 0;
  release 1.2.1's three attempts (``runs/top_overflow.rst``) were not
  repeated at 8.0 ns. Detailed routing is clean.
- The partition's load pins carry 6.3 ns, the share that the top's load
  slices took in the grade's first build; the top's own build does not hold
  its share to that figure, and only the flat timing check holds the whole
  path (``doc/design_review.rst``, S1).
- The line-up's robustness on a second set of partition views rests on the
  flow's figures of runs t80f and k21d (``runs/top_clock.rst``); sign-off
  ran on release 1.3's partition only.
- The hand-off models are compared with the layout at each port group's worst
  path, at the slow and fast corners only.
- The extra DRC rules, which the release bars leave out, ran on the top
  with ``make drc-full-top`` after the release run and found no marker
  (``runs/drc_full.rst``); on the partition they ran in a whole sign-off
  run of the same layout (rec-part), with no marker.
