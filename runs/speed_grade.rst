Speed grade at 125 MHz
======================

Release 1.3 runs ``clk`` at 8.0 ns in place of 8.5 ns, with the channel-data,
descriptor and result budgets scaled to 3.2, 3.6 and 4.0 ns and crossings
bounded at 8.0 ns (commit 9994e3a). Before any change to the design, release
1.2.1's routed layouts (its release build, commit 8327919) were timed with
the new constraints. This record gives the failing endpoints by class, the
cause of each and the fix that the plan derives from it (``doc/plan.rst``,
section "Release 1.3").

Release 1.2.1 at 8.0 ns
-----------------------

Run g0 used release 1.2.1's sign-off netlists and parasitics. The partition
alone and the top with the partitions' timing views were timed by sign-off
slack runs (``signoff run --only slack``), and the top through its
partitions by the project's flat timing script, extended to list every
endpoint under +0.05 ns. Hold at the fast corner does not depend on the
period: no endpoint in either mode at any level came under +0.05 ns (flat
+0.068 ns). Setup at the slow corner::

    sos_part  setup/func: -0.030105 ns, u_lane1.stage_channel[20][2] to u_lane1.sum_squares[32]; 8 of 6429 endpoints miss
    sos_top   setup/func: -0.3615 ns, u_regs.held_addr[2] to u_regs.read_hold[12]; 25 of 10744 endpoints miss
    sos_top   min_period/func: -0.15567 ns, u_part0/clk (the 8.5 ns view's minimum period, 8.156 ns)
    sos_top   setup/shift: -0.36137 ns, u_regs.held_addr[2] to u_regs.read_hold[12]; 3 of 10588 endpoints miss

Flat, in ``func`` (58 endpoints miss; the partitions' endpoints count once
for each of the four copies):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints under +0.05 ns
     - of them missing
     - worst (ns)
   * - register port crossing, ``u_regs.held_addr`` to ``read_hold``
       (bounded at 8.0 ns, ``shift`` alike)
     - 4
     - 3
     - -0.361
   * - band to partition across the channel, ``u_row_lo.ld_data_east`` to
       ``u_part1/ld_data_q``
     - 3
     - 3
     - -0.353
   * - row ports' pre-add of the partial sums (``east_s``, ``east_q``,
       ``west_q``, ``row_q`` in ``u_row_lo`` and ``u_row_hi``)
     - 19
     - 17
     - -0.320
   * - combine, ``u_combine.in_hi_q`` to ``sum_q``
     - 3
     - 1
     - -0.312
   * - scan input in ``func``, ``scan_in[9]`` to a flop of ``u_part2``
     - 1
     - 1
     - -0.137
   * - data port, ``load_data[211]`` to ``u_row_hi.data_in``
     - 1
     - 1
     - -0.040
   * - lanes' logic (``stage_channel`` to ``sum_squares``, the square
       root's last stage, ``radicand_q``, ``weighted_low_q``)
     - 36
     - 24
     - -0.031
   * - SRAM read data, ``A_DOUT`` to ``u_bank.read_data``
     - 8
     - 8
     - -0.022
   * - other top logic (``u_txgeo``, ``u_seq``)
     - 3
     - 0
     - +0.014

Causes
------

Most of these paths were built for 8.5 ns and no more. Synthesis, the
placement and tree repairs and the routed-layout repair all stop once slack
meets their margins at the period in the constraints, and the partition's
setup to spare went to smaller cells (``POWER_RECOVERY``), so a path with
0.4 ns to spare at 8.5 ns is not a deep path. The worst paths show it:

- The crossing's read multiplexer (``held_addr`` to ``read_hold``, 7.94 ns
  with 0.42 ns of setup) runs through ``nor2_2`` and ``nand2_1`` cells that
  drive 155 and 86 fF at slews of 1.0 ns.
- ``ld_data_east[8]`` reaches ``u_part1`` through five ``buf_1`` and
  ``inv_1`` repeaters of about 1.1 ns each, placed by the capacitance
  repair, 7.2 ns of wire and repeaters in all.
- The row ports' pre-add is a ripple adder of 36 bits (19 ``a21o_1`` of
  0.22 ns) whose last gate, an ``a21oi_1``, drives 85 fF, followed by two
  ``buf_1`` at 1.1 ns slew. The combine's adder is a ripple of the same
  kind that met 8.5 ns with 0.19 ns to spare.
- The lanes' paths miss by at most 31 ps, and the SRAM read data by 22 ps,
  where the read path keeps the 0.3 ns SRAM clock lead of the plan.

None of these paths is long for want of a pipeline stage: each is within
0.4 ns of 8.0 ns with cells sized for 8.5 ns. No path through the central
channel (the command bus north, the upper row's sums south) is among them,
so the channel does not limit timing.

Fixes and result
----------------

The plan keeps the RTL of release 1.2.1 and rebuilds both levels from
synthesis at 8.0 ns. Runs, on the commits named (figures from sign-off runs
with ``--only slack`` or ``--only slack,clocks``, and flat figures from
``make check-flat-timing check-clock`` on those runs' outputs):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - result
   * - p80
     - 9994e3a
     - partition at 8.0 ns, SRAM lead 0.3 ns
     - setup +0.107 ns on the SRAM read data, hold +0.094 ns
   * - p80b
     - 204b45b
     - SRAM lead 0.4 ns
     - setup +0.274 ns (SRAM read data), hold +0.077 ns; lanes' logic
       worst +0.596 ns
   * - t80
     - 204b45b
     - top at 8.0 ns on p80b's views
     - stopped by the clock budget: the partitions' SRAMs 0.474 ns before
       their registers' mean, against 0.38 ns
   * - t80b
     - 1178366
     - budget with 0.48 ns for an earliest sink and 0.05 ns per group
     - top setup +0.150 ns, hold +0.068 ns; flat +0.149 and +0.068 ns,
       insertion 3.035 ns, skew 0.539 ns; 839 hold cells; global route
       308 tracks over
   * - k21
     - 87407c2
     - t80b's commit on release 1.2.1's partition views
     - stopped by the budget: the north band 0.065 ns off the shared
       offset against 0.05 ns
   * - p80d, p80f
     - 2f619a5
     - SRAM lead 0.35 ns, hold margin 0.05 and 0.065 ns
     - setup +0.148 and +0.144 ns, hold +0.054 and +0.099 ns
   * - t80c
     - 2f619a5
     - top on p80f's views
     - stopped by the budget: a clock gate moved onto a leaf that made the
       south band's latest sink 0.209 ns after its mean (mended in
       df3eb10, ``runs/top_hold_cells.rst``)
   * - p80g, p80h
     - 00ce1c9
     - load pins 6.5 and 6.3 ns, scan pins 6.0 ns in ``func``, SRAM lead
       0.3 ns (review findings S1 and S2)
     - p80g missed setup by 0.023 ns at ``ld_data[21]``; p80h +0.155 ns,
       but stopped on an SRAM address slew of 0.597 ns against 0.595 ns
   * - p80j
     - 00ce1c9 with a 5% slew margin
     - as p80h
     - setup +0.031 ns on the SRAM read data, under the 0.05 ns bar
   * - p80k
     - 5fb2d46
     - SRAM lead 0.35 ns, 5% slew margin, hold margin 0.065 ns
     - setup +0.161 ns, hold +0.106 ns, 21,758 placed cells
   * - t80e
     - 5fb2d46
     - top on p80k's views, budget of review findings S3 to S5
     - flow and sign-off passed (setup +0.092 ns, hold +0.087 ns), but a
       tree buffer left without a load had no extracted wire, which
       stopped the flat check
   * - t80f
     - f50acce
     - unloaded tree buffers removed
     - top setup +0.139 ns, hold +0.064 ns; flat +0.136 and +0.064 ns,
       insertion 3.026 ns, skew 0.511 ns; 21,674 placed cells, 910 hold
       cells; global route 54 tracks over
   * - k21d
     - f50acce
     - t80f's commit on release 1.2.1's partition views
     - see ``runs/top_clock.rst``

The SRAM read data bound the partition in every build but p80k, where a
stage of the lanes' square root came first (+0.160 ns, read data +0.181 ns,
flat endpoint list on p80k's sign-off outputs). A lead of
0.3 ns, release 1.2.1's, gave 0.031 to 0.155 ns of setup from one build to
the next, too little to rely on; 0.4 ns gave 0.274 ns, but put the
partitions' SRAMs ahead of the score maps as the block's earliest sinks and
left the top's clock budget no room under 0.66 ns. 0.35 ns keeps both.

Global route of the top ended 308 tracks over in t80b (release 1.2.1: 46),
230 of them on Metal3 in the south band east of the channel's mouth, where
the register block, the sequencer and the row port's repair cells meet. In
t80f, with the working copies' clock lead and fewer hold cells there, it
ends 54 over (Metal2 50). Detailed routing finished with no violation in
both.

The release run gives the figures of record (``runs/release_1_3.rst``).
