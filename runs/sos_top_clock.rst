Top clock trunk
===============

The top's clock was first built by the stock tree on the placed top, with
buffers every 100 um. Its registers saw 3.64 ns mean and 3.88 ns latest
insertion over up to 26 levels, and the partitions' clock pins were served
like any other sink. Measured flat on that database with the routed
partition's views (``flow/scripts/top_clock_report.tcl``, slow corner)::

    partition 0      2.213   2.458   2.702
    south band       3.692   3.742   3.784
    corner slow: flat insertion 3.784 ns, flat skew 1.576 ns
    FAIL skew 1.576 ns over 0.700 ns

The partitions' own trees add 0.68 to 1.17 ns at the slow corner (their
views' ``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's
slew), so their registers came 1.0 ns before the top's, and the report failed
as it must.

Trunk
-----

``top_clock_trunk.tcl`` now builds the clock from the port at the middle of
the south edge: a root buffer, four stages up the central channel to a hub
halfway between the lower and upper partition pins, and three equal stages
from the hub down and up to both ends of the channel (``sg13g2_buf_16``, at
most 400 um apart). At each end one buffer drives the pair of partition
clock pins and one the band's register tap, and the south end also drives
the score maps. The tree builder then grows the gated clocks' trees and the
two band trees below the taps, and ``top_clock_balance.tcl`` adds delay
stages ahead of the early taps until the latest sink of every group arrives
with the latest of all. The partitions' spread of insertion (0.49 ns) sets
the floor of the flat skew.

Three faults were found on the way.

* With the band taps and the gated clocks given to the tree builder in one
  call, the gated registers were not balanced against the others: the south
  band's registers spread from 2.11 to 3.07 ns, and the flat skew was
  1.09 ns. A tap of its own for the clock gates put the gate tree's root at
  the gates' centroid in the east, so the copy gate's clock ran 2,500 um and
  its registers came 0.5 ns after the others. Building the gated trees first
  lets the band trees allow for them, and a gate whose registers still miss
  the band's median by more than 0.1 ns is moved along the band's tree.
* The flow copies the clock network's inverters out to their loads after
  the tree hook, which took the leaves of the gated inverter trees to a
  fanout of 56 (61 clock nets over the limit of 8). The gated trees are now
  built of buffers alone, and no clock net is over the limit.
* The band trees came out 0.16 ns slower and the trunk 0.07 ns faster once
  routed and extracted than on the placement estimate, which gave 0.744 ns of
  flat skew after routing. The post-route ECO (``top_eco.tcl``) lines the
  groups up again on the extracted wires before it repairs slack.

.. list-table::
   :header-rows: 1

   * - tree
     - stage
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
   * - stock tree
     - placed, routed views
     - 3.784
     - 1.576
     -
     -
   * - trunk, one tree call
     - tree, placed partition's insertion
     - 3.073
     - 1.086
     -
     -
   * - trunk, gated trees first, lined up
     - tree
     - 2.698
     - 0.551
     - 1.294
     - 0.299
   * - the same, no line-up after routing
     - routed
     - 2.809
     - 0.744
     - 1.127
     - 0.246
   * - the same, lined up on extracted wires (bd40ca1)
     - routed
     - 2.717
     - 0.512
     - 1.141
     - 0.203
   * - tap repeaters, tree cells at 85% of their load limit (77b2532)
     - routed
     - 2.914
     - 0.584
     - 1.222
     - 0.238

Routed figures are taken with the slow corner's capacitance 12% over the
extraction rules' nominal value, as sign-off takes it. Sign-off's own clock
check (slew, registers on port paths) passed 16 of 16 items on the layout of
bd40ca1. The report gives flat figures from the top's database and the
partitions' views, so it rests on the views' insertion and not on a flat
netlist of the partitions.

On the layout of bd40ca1 a tree cell (``clkbuf_1_0__f_clk_south``) drove
315 fF after routing against the 300 fF limit, and in a trial a weakened tap
driver gave the score maps a 0.52 ns clock edge and the north tap drove
330 fF. The tree cells now drive at most 85% of their limit
(``CTS_CAP_DERATE``), a trunk net over 60% of the limit on the estimate gets
a repeater halfway to its loads (the score maps' tap took one), and a tap
driver is trimmed only while its edge stays within 0.15 ns. No clock cell of
77b2532 is over a limit, and its score maps lead the south band's mean by
0.25 ns (aim 0.3 ns). The trims now leave the lower partitions 0.095 ns
before the upper ones, which is why the skew rose from 0.51 to 0.58 ns.
