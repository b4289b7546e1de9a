Area and power recovery of release 1.2
======================================

Release 1.2 starts from the breakdown of release 1.1's function built anew
with release 1.0's flow (breakdown-1, ``runs/breakdown.rst``): 23,266 cells
and 32.79 mW in the partition, 23,447 cells in the top and 154.68 mW for the
block, against the goals of 21,900 cells at each level, 31.4 mW a partition
and 148 mW for the block. The runs below decided the recovery. The layouts
were built by ``make top-final`` in clones of main (folders ``x1`` to
``z10``), each in about 4 to 12 minutes, and judged on the flow's own
reports, on a count of every placed cell by the name of the step that made it,
and, where power or sign-off timing decided, on ``signoff run --only
power,slack,electrical`` of the partition. Cell counts in this record leave
out fillers and count SRAMs, as the sign-off figure ``placed_cells`` does.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - run
     - change, on the folded 1.1 RTL unless named
     - cells
     - ties, hold
     - setup, hold (ns)
     - power (mW)
   * - breakdown-1
     - release 1.0's flow
     - 23,270
     - 1,260, 611
     - +0.57, +0.09
     - 32.79
   * - x1
     - ties shared within 20 um, SRAM write data clocked late
     - 23,801
     - 1,898, 377
     - +0.35, +0.08 (flow)
     -
   * - x2, x3
     - ties of SRAM pins only, kept from repair; placement density 0.7 and
       0.8; synthesis buffers removed before placement
     - 22,125 to 22,543
     - 517 to 566, 407 to 539
     - +0.36 to +0.58 (flow)
     - 32.41 (x3)
   * - y1
     - via resistance of the LEF, every tie shared within 50 um, density
       0.7, capacitance margin 12%
     - 22,356
     - 517, 377
     - +0.47, +0.08
     - 32.26
   * - y2
     - y1 and spare setup recovered after the tree's repair
     - 22,125
     - 517, 383
     - +0.30, +0.08
     - 32.18
   * - rtlcg
     - the partition's clock gates (commit 7458a25), release 1.0's flow
     -
     -
     - +0.35, +0.05 (flow)
     - 28.80
   * - z3
     - gates, y2's flow, hold repaired on global routes only
     - 21,034
     - 515, 412
     - +0.21, +0.08 (flow)
     -
   * - z7
     - main at d8bf16d: partial sums back on the free clock (6cba86d),
       planned scan-enable tree
     - 21,436
     - 513, 400
     - +0.47, +0.09
     - 29.03

   * - z16
     - main at 54c34a3: diodes at SRAM pins within 20% of an antenna limit,
       after hold repair
     - 21,441
     - 513, 400
     - +0.47, +0.09
     - 29.03

The sign-off figures are from ``--only power,slack,electrical`` runs, the
flow's where marked.

The first release build (commit 5a00bc3) failed the partition's sign-off
antenna check on one SRAM address net: 227 against the limit of 200 on
Metal4, where the router's own check put it at 189, since sign-off counts the
Metal2 wire below the pin that the router's check leaves out. The partition's
final report now gives a diode to every SRAM pin whose cumulative ratio comes
within 20% of its limit on the router's check (5 pins), and sign-off's check
passes. Placed ahead of the hold repair, the diodes changed the extracted
wires under it, the partition's views moved by a few picoseconds throughout,
and the top built on them lined its clock groups up 0.4 ns later, with a flat
skew of 1.106 ns and setup at -0.80 ns. Placed after the hold repair they
leave it as it was (z16).

Shared ties took the most cells for the least risk. Repair had given each of
the 828 SRAM constant pins (test port, byte mask and delay select) a tie cell
of its own, and shared the registers' reset pins loosely. A tie cell now
serves up to eight pins within 50 um, and its net is kept from repair, which
at the tree stage split the shared SRAM ties again (x1). With 20 um the
registers' ties came out more numerous than repair's (1,338 against 1,260).

The partition's enable registers and its every-cycle loads of the command,
load and write data words took 4.3 of its 14.3 mW of flops. Synthesis gave
them no clock gate: asked for gates, it reported none, with 166 bits in small
sets and 140 with a late or untimed enable, so the gates went into the RTL.
Sign-off power fell to 28.80 mW and synthesis to 17,381 cells, since each
gated bit loses its multiplexer. The review's finding G1 took the partial sums
off their gate again (``doc/design_review.rst``).

Three trials were taken back. Clocking the SRAM write-data registers late
through one delay cell on each of their leaves cut the SRAM data pins' hold
cells from 343 to 30, but the flops behind them then needed the pads, and the
block's flat skew at the top rose to 1.13 ns against its 0.7 ns limit (x3
top run). Removing synthesis buffers before placement took 150 cells off the
logic and gave repair 300 more buffers. Unbuffered inputs failed the sign-off
electrical check, 51 ports meeting logic with no buffer between.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - run
     - change
     - cells
     - hold, timing repair
     - setup, hold (flow, ns)
     - overflow
   * - breakdown-1
     - release 1.0's flow
     - 23,453
     - 1,552, 2,417
     - +0.11, +0.11
     - 57
   * - t4
     - via resistance of the LEF
     - 23,874
     - 1,594, 2,738
     - +0.16, +0.09
     -
   * - t2
     - and placement density 0.7
     - 23,168
     - 1,096, 2,843
     - -0.99, +0.10
     - 1,070
   * - z1
     - main at 8276228 (partition gates, ties, via resistance)
     - 24,722
     - 2,316, 3,397
     - +0.20, +0.09
     -
   * - z2
     - hold repaired on global routes only
     - 23,073
     - 1,671, 2,434
     - +0.01, +0.07
     -
   * - z4
     - z2 with a setup margin of 0.05 ns
     - 22,929
     - 1,405, 2,663
     - +0.05, +0.10
     - 338
   * - z7
     - main at d8bf16d (planned fanout trees, maps lined up by their mean,
       mouth of the channel eased)
     - 23,104
     - 1,650, 2,320
     - +0.09, +0.10
     - 54
   * - z10
     - main at e53ae41 (the top's clock gates)
     - 22,302
     - 1,879, 1,893
     - -0.69, +0.09
     - 30
   * - z12
     - hold pads without buf_1, buf_2 and buf_4
     - 22,920
     - 1,294, 3,084
     - -0.03, +0.07
     - 21
   * - z14
     - hold pads without buf_1 (main at 68b8987)
     - 21,723
     - 1,312, 1,893
     - +0.13, +0.08
     - 31
   * - z16
     - the partition's antenna diodes (main at 54c34a3)
     - 21,306
     - 1,036, 2,096
     - +0.03, +0.07
     - 43

With the via resistance restored, the top's long nets came out slower and
repair added some 300 timing buffers (t4), while its own sign-off slack of
z4 was +0.12 ns against the flow's +0.05. Hold padded on the tree's
placement estimates came out up to 0.5 ns over its margin once routed, as
in the sequencer's copy of the configuration registers, whose gated tree
lands 0.2 ns after the registers it copies, so hold is now repaired on global
routes and extracted wires only. Denser placement of the top's bands broke
setup by 1 ns (t2), and a hold margin of 0.07 ns saved nothing (z8).

The score maps' two clock pins came 0.22 ns apart once the vias were
counted, and with the later one lined up to lead its band the earlier one set
the block's flat skew to 0.720 ns (z7, first build). The maps' mean is now
lined up instead, and the skew is 0.516 ns.

The top's clock gates (commit e53ae41) took 1,142 cells off its synthesis,
one multiplexer for each of 619 gated bits, but left the top at 22,302 placed
cells, and in that build one bit of the load bus reached partition 1 0.685
ns late through a chain of repair's smallest buffers on detoured wires (z10).
Hold repair had padded the top's ends with chains of up to five of the
smallest buffers, 40 ps each. With that buffer set aside for hold on global
routes the top placed 21,723 cells, 1,312 of them hold cells, and setup came
back to +0.13 ns in the flow and +0.23 ns at sign-off (z14). With the next two
sizes set aside as well, hold took the slow delay cells on ends whose setup
was tight, and setup repair added 1,191 buffers (z12).

The top's global route was taken from 338 tracks over the adjusted capacity
to 64 on one netlist by dropping the reserve on Metal4 and TopMetal1, which
hold no cell pins, easing Metal3 to 0.25 and holding the band under the
channel's south mouth at most 30% full (commit e387cfd). It ends 21 to 54
tracks over on the later netlists, about three tracks a gcell at the south
mouth, where the channel's nets turn east and west into the band, and a few
Metal3 tracks above the east score map's inner end. Five further variants
(region relief of Metal2 and Metal3, a sparser or deeper blockage at the
mouth) ended 47 to 1,139 tracks over or failed hold, and were not kept.
Planned repeaters for the channel's nets and routing over the partitions on
TopMetal1 were not tried. Detailed routing is clean in every run.

A longest-wire limit for repair (600 um) changed nothing in the top (z11),
and lining up the sequencer's copy gate with the registers it copies found no
tree net within reach and under the fanout limit to move it to, so both were
taken back.

The top's flow is sensitive to its partition's views: views that differ by a
few picoseconds gave the runs z14, z16 and a build of 54c34a3's first
antenna fix flat skews of 0.651, 0.432 and 1.106 ns. The line-up of the
clock groups aims at the latest arrival of every group, and the two score
maps' clock pins came 0.2 to 0.5 ns apart in these builds. The release is
built and judged on one layout, and this sensitivity is listed among the
open points.
