Release run of 1.2.1
====================

Release 1.2.1 is commit 8327919. The release run took a fresh clone of it
beside the locked limits, with an empty build folder and an empty ``HOME``
(``env -i`` with the path and the kit's variables), and ran ``make signoff
SIGNOFF_THREADS=8`` and then ``make handoff`` once, on 2026-12-21. The build
reproduced release 1.2's partition byte for byte (its routed DEF and its
abstract and timing views at the three corners) and the top of run k14, on
which ``runs/signoff.csv`` had been recorded, byte for byte (the routed DEF).

Release 1.2.1 keeps release 1.2's RTL, function, partition, outline, pins and
pin order, and its testbench lock. It changes the top's flow: the clock
groups are lined up on fixed aims (``runs/top_clock.rst``), the routed-layout
repair reroutes detoured nets and repeats while a limit is missed, and both
levels' final stages stop on any electrical miss
(``runs/top_electrical.rst``).

Sign-off
--------

``make signoff`` took 44.8 minutes (2,686 s). Both levels passed with the
release bars and every own check passed::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  electrical   19 of 19 items passed, 490 s
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults
    check_pins: PASS (497 pins and the die area equal tests/cases/sos_top_pins_1_1.tsv)
    read_latency: PASS (5 register stages from the bank address to the interpolated sample in 2 lanes)
    scan_shift: PASS (24 chains, 17104 flops, each shifted its own pattern through)
    reset_x: PASS (desc_ready, load_ready, res_valid, cfg_ack known from the fourth cycle of reset on)
    flat_timing func slow: setup 0.113 ns (total 0.000), hold 0.260 ns (total 0.000)
    flat_timing func fast: setup 2.614 ns (total 0.000), hold 0.068 ns (total 0.000)
    flat_timing shift slow: setup 0.139 ns (total 0.000), hold 0.260 ns (total 0.000)
    flat_timing shift fast: setup 5.195 ns (total 0.000), hold 0.068 ns (total 0.000)
    clock_tree clk: 17047 sinks, insertion 3.034 ns, skew 0.513 ns        (slow)
    clock_tree clk: 17047 sinks, insertion 1.339 ns, skew 0.251 ns        (fast)
    cell_account sos_part: placed cells, fillers apart      21437     366875.3
    cell_account sos_top: placed cells, fillers apart       21793     499640.4
    make signoff: PASS (sos_part and sos_top signed off, every own check passed)

``signoff/pending`` was empty. Both levels passed the goals
(``placed_cells``, ``power_mw``, die area and the region rate) and the
record check against ``runs/signoff.csv``. The top's power (136.50 mW)
was not renewed in the record before the run and lay within its 2% of
release 1.2's 136.35 mW. The flow's final electrical report of the top found
no miss at either corner, and the score maps' read data loads were at most
7.0 fF at the slow corner. The mutant draws were release 1.2's, and every
survivor of both levels is now proved redundant at the block's ports by
``make formal`` (``runs/mutants.rst``).

The extra DRC rules, which the release bars leave out, were not run again:
the partition's layout is release 1.2's byte for byte, on which they found
no marker (862 rules, run z16), and the top's were last run on release 1.1
(``runs/drc_full.rst``).

Hand-off
--------

``make handoff`` took 215 s and passed with 22 files; no withdrawn shape is in
any of them, and the timing models agree with the layout within +15.8 and
-34.1 ps at each port group's worst path::

    handoff: sos_top slow clock insertion 1.123 to 2.996 ns at 4930 register clock pins
    handoff: sos_top fast clock insertion 0.457 to 1.385 ns at 4930 register clock pins
    model_timing: PASS (40 pairs within +20 and -50 ps)
    handoff: PASS (22 files)

Before and after
----------------

Release 1.2's figures are those of its release run (commit a1bbd76). The
partition is the same layout in both, so the table gives the top. Setup and
hold are sign-off's on the partition's timing views, and flat; insertion
and skew are the flat check's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sos_top`` 1.2
     - ``sos_top`` 1.2.1
   * - sign-off electrical check
     - FAIL: 392.5 fF against 300 and 2.519 ns against 2.507 on one repair
       net
     - PASS, 19 of 19
   * - flow's final electrical report, slow and fast
     - 2 slew and 1 load miss, 1 load miss, besides 128 read data pins
       held to their Liberty limit; no stop
     - no miss, read data at most 7.0 fF against 64 fF; the build stops on
       a miss
   * - global route overflow (tracks over the adjusted capacity)
     - 43 (Metal2 36, Metal5 4, Metal3 3)
     - 46 (Metal2 36, Metal3 8, Metal5 2)
   * - clock insertion, skew, slow corner (ns)
     - 2.899, 0.463
     - 3.034, 0.513
   * - clock insertion, skew, fast corner (ns)
     - 1.278, 0.223
     - 1.339, 0.251
   * - setup, slow corner (ns)
     - +0.153 (flat +0.154, shift +0.154)
     - +0.139 (flat +0.113, shift +0.139)
   * - hold, fast corner (ns)
     - +0.069 (flat +0.086)
     - +0.069 (flat +0.068)
   * - placed cells
     - 21,300
     - 21,793
   * - hold cells, clock tree, repair buffers (slew, load, fanout; timing)
     - 1,036, 1,077, 2,355; 2,096
     - 1,572, 1,138, 2,427; 1,978
   * - cell area (um2)
     - 489,814
     - 499,640
   * - power, typical corner, with the partitions (mW)
     - 136.35
     - 136.50 (clock 6.59, flops 11.74, combinational 0.97, partitions and
       SRAMs 117.20)
   * - IR drop
     - 0.090%
     - 0.150% (VDD, at a clock stage of the north band's tap)
   * - wire length (m)
     - 3.353
     - 3.340

The block places 107,541 cells (release 1.2: 107,048). The top's 493 more
cells are hold cells, most on the sequencer's working copies and the row
ports, and the clock groups' delay stages.

Worst paths
-----------

From ``make signoff``'s ten worst paths of the top::

    worst_paths sos_top slow: 10 worst paths
       slack stages  launch capture    data  start                              end
       0.113      8   0.000   3.098  10.461  port scan_in[9]                    flop u_part2/u_lane0.weighted_high_q[]
       0.139     16   1.197   2.905   6.743  flop u_regs.held_addr[]            flop u_regs.read_hold[]
       0.147      8   2.942   3.121   7.771  flop u_row_lo.ld_data_east[]       flop u_part1/ld_data_q[]
    worst_paths sos_top fast: 10 worst paths
       0.068      3   1.121   0.000   0.321  flop u_regs.row_step[]             port scan_out[17]
       0.069      1   0.000   0.455   0.522  port cfg_addr[7]                   flop u_regs.held_addr[]

The flat setup minimum is a scan input in the functional mode, whose port
budget is half the period; the hold minimum is a scan output.

Pictures
--------

``runs/sos_top_routed.png`` is the top of this run and
``runs/sos_part_routed.png`` the partition, which is release 1.2's. The red
triangles below the die's south edge, under the central channel, and the
pink bands beside its west and east edges are the picture tool's markers of
the top's pins on those edges (clock, resets and scan on the south edge, the
data ports on the sides), drawn outside the die. No shape of the layout lies
outside the die: the score maps' placement halos, which reached 6.2 um below
it in release 1.2, now stop at its edge (commit 208eeb0).

Not met or not checked
----------------------

- The top's global route ends 46 tracks over its adjusted capacity, not 0,
  after three attempts (``runs/top_overflow.rst``). Detailed routing is
  clean.
- The extra DRC rules were not run on the top (see above).
- The robustness of the clock line-up rests on the flow's figures of runs
  k14 and k14z (``runs/top_clock.rst``); sign-off ran on release 1.2's
  partition only.
