Spare cells and decap at both levels
====================================

Release 1.4 adds spare clusters and decap cells to release 1.3's layouts
(``doc/plan.rst``, section "Release 1.4"). The builds below took the plan
from its first draft to layouts that meet the grade's limits at both levels.
Partition builds are named p14, top builds t14, each with a letter in the
order run. Figures are the flow's final reports unless a sign-off run is
named. Runs p14a to t14n were made from the commits from 16e3245 to 291a968
and their working trees, p14o and t14o to t14u from ce3e97c to e4cd605.

First layouts
-------------

Build p14a stopped at the partition's abstract check. The kit's LEF now gives
``ANTENNAGATEAREA`` per layer, and the abstract's gate area was read from the
first entry only, so ``flow/scripts/pin_antennas.tcl`` takes the largest
entry. Builds p14c and t14c were the first complete ones. Both levels met
timing in the flow (top setup +0.070 ns, hold +0.076 ns, flat skew
0.567 ns), but the partition's reach check failed::

    spare_reach sos_part: FAIL (nand2: 1 logic cells beyond 250 um, farthest 253.4 um)

The cluster cover had been taken over the bins that held logic at global
placement, and the repair after it moved ``_16180_`` 515 um. The cover then
took every row bin clear of the keep-outs (builds t14d and p14e), and later
every row bin within 100 um of logic (p14m). Decap placed by the grid's
static drop went mostly to the south band (build t14e), so
``flow/scripts/decap.tcl`` gives every gap of the rows the same share.

Spare flops and the clock tree
------------------------------

Joining the spare flops after the tree, to leaves with room or to buffers of
their own, spread the partition's insertion from 0.15 ns to between 0.784
and 1.459 ns in builds p14k and p14l, so the flops stay on the tree builder.
Build p14k also showed a cluster on the partition's west edge, 300 um from
any tree net, whose flops stretched the tree; rows far from logic then lost
their clusters (291a968).

The partition's SRAMs lead their registers by ``SRAM_CLOCK_LEAD``. Routed,
the leads landed up to 0.06 ns over the aim (0.41 ns in p14m), which the top
read as 0.415 ns against its 0.40 ns bound, so the aim became 0.33 ns
(ce3e97c). Build p14o is the released partition.

The top's cell count and reach
------------------------------

Build t14n passed the flow's checks with 22,877 placed cells, over the
22,550 limit. Its routed repair had added 617 buffers to mend the register
port's read data: global placement had put ``u_regs.read_hold[16]`` 550 um
from the gate that drives it, and the ``reg_clk`` crossing missed by
1.10 ns before the repair. Holding each of the 32 read data registers at its
gate after global placement (4c76935) brought build t14o to 22,219 placed
cells. Build t14o then failed the top's reach check::

    spare_reach sos_top: a21oi      35 spares, farthest _10374_ (sg13g2_inv_1) 495.7 um from spare_c17_a21oi_2_0

The repair after the tree had moved the synthesized inverter ``_10374_``
from the south band toward the middle of its net, and the central channel's
region, which holds its buffers and inverters, took it in. No cluster may
stand in the channel. A synthesized inverter or buffer is now returned to
its driver's band at the channel's mouth instead (bfb6bf1), and from build
t14p on the reach check passes at the top. Build t14o also kept only
1,184 pF of the 1,300 pF of decap placed, under the plan's 1.23 nF, so the
top places 1.40 nF.

The top's clock groups
----------------------

Builds t14p to t14s stopped at the flow's clock budget, with the south band
0.08 to 0.19 ns off the groups' shared offset. The routed-layout repair split
the south band's tap net, 0.300 pF routed, with a twin driver on the same
input. Placed on its driver, the twin was moved 72 um into the channel by
the repair that followed, and the feed net grew from 3 to 85 um::

                               before the repair   after round 1 (t14s)
    clk_south_staged6661       2.6 um              79.5 um
    clk_south_driver/A         1.388 ns            1.486 ns
    clk_south mean             2.987 ns            3.115 ns

Halving both drivers (t14q, +0.187 ns) and giving the twin's net the tree's
non-default rule (t14r, +0.144 ns) did not cure it. The tap is now split
after the tree's repair, where its estimate is 0.173 pF against the 0.15 pF
threshold and the legalizer puts the twin beside its driver, and the line-up
takes it in; a twin made on the routed layout is fixed in the nearest free
gap of the rows; and the group statistics count a twin's loads with its tap,
which they had left out (80b114b). In build t14t the south band ended on its
aim (-0.035 ns), and the north band, whose tap driver and last stage were at
their largest sizes, stood 0.076 ns off the shared offset against the
0.075 ns budget. With the groups aimed at 3.05 ns (e4cd605), build t14u met
the budget.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - build
     - level
     - setup (ns, flow)
     - hold (ns, flow)
     - placed cells (spares)
     - decap (pF)
     - outcome
   * - p14c
     - ``sos_part``
     -
     -
     -
     -
     - reach missed by 3.4 um
   * - p14e
     - ``sos_part``
     - +0.150
     - +0.075
     - 480 spares
     - 1,398
     - every row bin covered, reach passes
   * - t14n
     - ``sos_top``
     - +0.213
     - +0.071
     - 22,877
     -
     - placed cells over the limit, reach missed
   * - p14o
     - ``sos_part``
     - +0.061
     - +0.100
     - 22,335 (448)
     - 1,353
     - released; sign-off PASS
   * - t14o
     - ``sos_top``
     - +0.053
     - +0.066
     - 22,219 (560)
     - 1,184
     - reach missed by 245.7 um, decap under the need
   * - t14s
     - ``sos_top``
     -
     -
     -
     -
     - south band +0.13 ns off the budget
   * - t14u
     - ``sos_top``
     - +0.063
     - +0.095
     - 22,402 (560)
     - 1,334
     - released; flat insertion 3.276 ns, skew 0.539 ns

Not run
-------

No supply noise simulation was run at either level. The clock budget's
misses of t14p to t14t were read from the flow's reports; none of those
builds went to sign-off.
