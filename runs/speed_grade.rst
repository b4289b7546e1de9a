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

The plan keeps the RTL of release 1.2.1, rebuilds both levels from synthesis
at 8.0 ns, and clocks the partition's SRAMs 0.4 ns ahead of their lane
registers (0.3 ns before). The top's clock budget follows the new lead
(``doc/plan.rst``, section "Clock budget"). Runs, on the commits named:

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
     - clock budget of the 125 MHz grade
     - top setup +0.150 ns, hold +0.068 ns; flat +0.149 and +0.068 ns;
       flat insertion 3.035 ns, skew 0.539 ns

Slack and clocks are from sign-off runs (``--only slack`` and
``--only slack,clocks``), flat figures from ``make check-flat-timing
check-clock`` on those runs' outputs. In t80b the worst flat endpoints are
the crossing's read multiplexer (+0.149 ns) and the SRAM read data
(+0.272 ns); every other class has more than +0.3 ns. The top places 21,348
cells, 839 of them hold cells (release 1.2.1: 21,793 and 1,572), and the
partition 21,571 cells with 308 hold cells (21,437 and 400).

Global route of the top ends 308 tracks over in t80b (release 1.2.1: 46),
230 of them on Metal3 in the south band east of the channel's mouth, above
the west end of the denominator map, where the register block, the
sequencer and the row port's repair cells meet. The central channel itself
no longer overflows. Detailed routing finished with no violation.

Not done here: the top's line-up on a second set of partition views, the
whole sign-off runs, power and the hand-off views, which the release run
records (``runs/release_1_3.rst``).
