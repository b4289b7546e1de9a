Hold cells of the top at 8.0 ns
===============================

Release 1.2.1's routed top holds 1,572 hold cells (instances named
``hold*``, 7% of its 21,793 placed cells), against 1,036 in release 1.2.
Counted by the register that each pads, 680 sit on the sequencer's working
copies (``u_seq.scale_work``, ``mask_work``, ``row_step_work`` and
``line_step_work``), 237 on the partial sums at the row ports, 219 on the row
ports' channel-data registers (``data_in``) and 222 on the score maps' data
pins. The runs below rebuilt the top at the 125 MHz grade (clk 8.0 ns) with
``make top-final`` on the 8.0 ns partition build, and the hold paths were read
at the fast corner on global routes.

Working copies
--------------

The 336 copies load straight from the programmed registers of ``u_regs``,
which sit behind 19 clock gates of their own, and each copy is placed beside
its source, so the data path is a few picoseconds of wire. The copies' one
gate (``u_seq.u_copy_gate``) has registers across 1,700 um of the south band,
and its tree is five buffer levels deep against three behind a scale
register's gate. The tree builder makes up for that by hanging the copy gate
on a ``sg13g2_buf_2`` leaf just below the band's top net, so the two branches
part at that net. At the fast corner 0.55 ns of the launch branch and 0.76 ns
of the capture branch are not shared, and the 5% derate on them costs about
0.065 ns, more than the hold that the copies have at the margin. A typical
path on global routes before the hold repair (run h0)::

    1.368 ^ u_regs.g_scale[7].value[11]$_DFF_PP0_/CLK
    1.506 v u_seq.scale_work[137]$_DFF_P_/D
    1.667 ^ u_seq.scale_work[137]$_DFF_P_/CLK
   -0.086   clock reconvergence pessimism
   -0.025   slack (VIOLATED)

Before that repair the flow's own report listed 573 ends under the 0.07 ns
margin, 213 of them copies, and the repair put 315 cells on the copies. These
reports come from a rerun of h0's global route with one report command ahead
of the repair, whose database came out the same as h0's.

The clock plan now lines up a gate whose registers mostly load straight from
the registers of two or more other gates ``COPY_CLOCK_LEAD`` (0.15 ns at the
slow corner) ahead of those registers, and not on the band's median. Its clock
pin climbs the band's tree a buffer at a time while that brings its registers
nearer their aim. At the fast corner the copies need about 0.06 ns of lead
(the derate's 0.065 ns and the 0.1 ns spread of the two groups, less the
0.1 ns that the direct path and the flop's hold time leave), which is 0.13 ns
at the slow corner. In run h3 the copy gate climbed above its leaf buffer,
which was then removed, and the pixel gate of ``u_seq`` climbed one buffer::

    [INFO FLW-0141] u_seq.u_copy_gate.u_cell climbs above clkbuf_leaf_0_clk_south, its registers 2.611 ns against an aim of 2.558 ns

Timed on global routes of the clock tree's database, the copies' median
capture less launch went from 0.182 to 0.124 ns at the fast corner, with
0.088 ns of common path credit in both. The scan chain's hops from a copy
into a scale register lose the same lead, and took 33 more cells.

The move of a clock gate along the band's tree is now taken back when the
gate's registers come out farther from the band's median than before. In run
h0 a gate of ``u_cf``, 0.066 ns early, was moved onto a leaf that made it
0.2 ns late, and its registers were the south band's latest sinks, 0.214 ns
after the mean against the budget's 0.20 ns. With the check (run h3) the
band's latest sink is 0.08 ns after its mean on the placement estimate and
0.18 ns on routed wires.

Row ports and score maps
------------------------

The channel-data registers at the row ports capture ports whose minimum
input delay is 0 at the mean clock arrival, and stand 0.17 ns (``u_row_lo``)
and 0.23 ns (``u_row_hi``) after it at the fast corner. Before the repair 185
of them were under the margin. The repair mended most by resizing some 250
port buffers into delay cells, and padded 60 (18 in run h3).

No partial sum was under the margin in the flow's report before the repair,
yet the repair padded 169 of them (204 in run h3). Unpadded, a sum from
``u_part3`` holds 0.14 ns (h0) and 0.11 ns (h3) at the fast corner on global
routes, so these pads do not come from a clock difference, and why the
repair places them was not found. ``PART_CLOCK_LAG`` stays at 0.12 ns, which
is also all that the plan's skew budget allows, since it holds a partition's
latest sinks to 0.20 ns after the aim.

The score maps' write registers are clocked within 0.1 ns of the maps at the
fast corner, and the macro's hold time on its data pins is about 0.4 ns
there. These pads stay, as the partition's do at its SRAMs.

Results
-------

Run h0 is commit 9994e3a and run h3 commit df3eb10, both built with
``make top-final`` on the same partition views. Hold cells are counted at
global route (``5_1_grt.odb``) and in the final layout, where the routed
repair adds its own. The other figures are the flow's (``6_final_report.log``
and ``6_final_clock.log``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - h0
     - h3
     - release 1.2.1 (k14, 8.5 ns)
   * - hold cells on global routes
     - 800
     - 528
     -
   * - of them on the working copies
     - 315
     - 24
     -
   * - hold cells in the final layout
     - 1,181
     - 877
     - 1,572
   * - placed cells
     - 21,628
     - 21,510
     - 21,793
   * - setup, slow corner (WNS, TNS, ends)
     - -0.527, -3.195 ns, 16
     - -0.432, -1.489 ns, 8
     - +0.052 ns
   * - hold, slow and fast corners
     - +0.267, +0.060 ns
     - +0.225, +0.051 ns
     - +0.070 ns (fast)
   * - flat insertion and skew, slow corner
     - 3.198, 0.519 ns
     - 3.216, 0.541 ns
     - 3.208, 0.542 ns
   * - flat insertion and skew, fast corner
     - 1.416, 0.265 ns
     - 1.416, 0.257 ns
     - 1.417, 0.269 ns

On global routes the setup repair of h3 placed 299 more buffers than h0's,
and the final layout still holds 118 fewer cells. The setup misses left at
the slow corner are the scan outputs, the read data crossing into
``u_regs.read_hold`` and partial sums into ``u_row_lo`` in both runs.

Two trials were not kept. In run h1 an earlier form of the rule, without the
check on gate moves, left the south band's latest sink 0.230 ns after its
mean. In run h2 gates copying from a single other gate climbed too, and
``read_hold`` took 22 more hold cells and closed its crossing 0.14 ns worse
(setup -0.473 ns, 25 ends, 889 hold cells).

Not checked
-----------

The 8.0 ns partition's SRAMs lead its registers' mean by 0.420 ns, against
the budget's 0.38 ns, and the build stops there with or without this change.
Runs h0 to h3 were therefore built with ``CLOCK_GROUP_LEAD=0.43`` and
``CLOCK_GROUP_SPREAD=0.22`` on the make command line, and the budget is left
as the plan states it. Without them h0 stopped on three figures (both
partition pairs and the south band's latest sink) and h3 on the two partition
pairs alone. The setup
misses of both runs are open. Sign-off, its flat timing on extracted
parasitics of both levels and the robustness on a second set of partition
views were not run.

Release 1.3
-----------

The grade's partition clocks its SRAMs 0.35 ns ahead, and the budget was
re-derived for it (``runs/speed_grade.rst``), so the released top builds
with no figure changed on the command line. Its release run (commit 1e20822,
``runs/release_1_3.rst``) places 910 hold cells in 21,674 placed cells,
against 1,572 in 21,793 in release 1.2.1, and meets setup (+0.139 ns, flat
+0.136 ns) and hold (+0.064 ns, flat +0.064 ns) at sign-off. Its setup
minimum is the register port's crossing into ``u_regs.read_hold``.
