Partition clock tree
====================

The partition's tree was built on the placement of commit 40bae29 and then
on each later one, with ``make part-cts`` and six threads. The figures are
the stage report of the tree (``4_cts_report.log``), at the slow corner
unless a column says otherwise, on placement estimates.

Buffers against inverters
-------------------------

The first tree used the flow's clusters of eight sinks and let the tree
builder pick its cells. It kept to buffers and warned that these add 18% to
the latency of the tree::

    [INFO CTS-0017]     Max level of the clock tree: 10.
    [INFO CTS-0901]  Latency 1473.3 - 1549.5 ps, skew 76.2 ps, largest slew at a register 99.9 ps, wire 72837 um
    [WARNING CTS-0946] These families add 18 % to the latency of the tree.

The registers saw 1.547 to 1.647 ns, so the slowest already stood over the
1.6 ns that the partition may take of the block's 5.1 ns. The same placement
was then given inverters of sizes 2 to 16 as the only tree cells. The tree
took 14 levels and reached the registers in 1.110 to 1.162 ns (1.166 to
1.220 ns with derates). Clusters of six sinks were 30 ps faster still, but
the tree builder then warned that no tree kept its slew and load limits, so
clusters of eight were kept.

SRAM clocks
-----------

The SRAMs leave the clock net while the tree is built and are hung on it
again afterwards, about 0.3 ns ahead of the registers that they exchange
data with. Hung straight on a tree cell within 200 um, they took the output
of an inverted branch once and loaded the leaf nets with a long wire, so that
registers on those nets came 40 ps later. Each SRAM now gets a cell of its
own (a buffer behind an even number of inverters, an inverter behind an odd
number), placed beside the tree cell that feeds it, and the sixteen most
likely feeding cells within 500 um are each tried on the placement estimate.

.. list-table::
   :header-rows: 1

   * - tree
     - register insertion (ns)
     - SRAM insertion (ns)
     - SRAM lead (ns)
     - setup WNS (ns)
     - hold WNS, fast (ns)
   * - buffers, SRAMs on tree cells
     - 1.547 to 1.647
     - 1.352 to 1.410
     - 0.17 to 0.23
     - +0.22
     - +0.10
   * - inverters, SRAMs on tree cells
     - 1.166 to 1.260
     - 0.853 to 1.036
     - 0.15 to 0.34
     - +0.38
     - +0.09
   * - inverters, SRAM cells of their own
     - 1.175 to 1.273
     - 0.822 to 0.891
     - 0.32 to 0.38
     - +0.33
     - +0.10

After routing, with the slow corner's capacitance 12% over the rules'
nominal value, the registers see 1.119 to 1.264 ns (mean 1.170 ns) and the
SRAMs 0.751 to 0.826 ns, which is 0.34 to 0.42 ns ahead. The routed SRAM
branches come out 0.05 to 0.1 ns earlier than their placement estimate. An
aim of 0.25 ns was tried once and gave 0.23 to 0.30 ns after routing. The
aim was set back to 0.3 ns, because the larger lead gives both the read path
and the hold of the SRAM inputs more room and the SRAM address has over 5 ns
to spare. Sign-off measured 1.163 ns mean insertion at the slow corner,
0.117 ns of skew between registers and 50 ps of clock slew.

At the fast corner the same branches give the SRAMs a lead of 0.14 to
0.17 ns, since all delays shrink together. The lead is measured by the
project's own report, and sign-off does not judge it.
