Release run of 1.4
==================

Release 1.4, the 125 MHz grade with spare cells and decoupling, is commit
7cc4aa9. The release run took a fresh clone of it beside the locked limits,
with an empty build folder and an empty ``HOME`` (``env -i`` with the path
and the kit's variables), and ran ``make signoff SIGNOFF_THREADS=8`` and then
``make handoff`` once, on 2026-12-21, in 57.5 minutes for both. The build
reproduced the layouts on which ``runs/signoff.csv`` had been recorded
(partition p14o, top t14u) byte for byte: both routed DEFs and the
partition's timing views at the three corners.

A first release run, at commit a6af7a4, signed off both levels with the same
layouts, but its ``make handoff`` stopped at the partition's slow model::

    handoff: sos_part slow: 280 drivers have no parasitics in sos_part_slow.spef, such as spare_c00_a21oi_2_0/Y

The spare cells' outputs are left open, so their nets carry no wire and no
parasitics. Commit 2fd1bfc lets the hand-off's parasitics checks pass over
an output that drives nothing, as the flat checks do since b6a39a7,
and the release run was made again at 7cc4aa9.

Release 1.4 keeps release 1.3's RTL, function, grade, outline, pins and pin
order and the testbench lock, and lays both levels out anew with spare
clusters and decap cells (``doc/plan.rst``, section "Release 1.4", and
``runs/spares_decap.rst``).

Sign-off
--------

``make signoff`` passed at both levels with the release bars, and every own
check passed::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults
    check_pins: PASS (497 pins and the die area equal tests/cases/sos_top_pins_1_1.tsv)
    read_latency: PASS (5 register stages from the bank address to the interpolated sample in 2 lanes)
    scan_shift: PASS (24 chains, 17398 flops, each shifted its own pattern through)
    reset_x: PASS (desc_ready, load_ready, res_valid, cfg_ack known from the fourth cycle of reset on)
    flat_timing func slow: setup 0.074 ns (total 0.000), hold 0.290 ns (total 0.000)
    flat_timing func fast: setup 2.477 ns (total 0.000), hold 0.074 ns (total 0.000)
    flat_timing shift slow: setup 0.269 ns (total 0.000), hold 0.316 ns (total 0.000)
    flat_timing shift fast: setup 5.009 ns (total 0.000), hold 0.074 ns (total 0.000)
    clock_tree clk: 17341 sinks, insertion 3.104 ns, skew 0.507 ns        (slow)
    clock_tree clk: 17341 sinks, insertion 1.361 ns, skew 0.236 ns        (fast)
    cell_account sos_part: placed cells, fillers apart                22335     378032.1
    cell_account sos_top: placed cells, fillers apart                 22402     507903.2
    make signoff: PASS (sos_part and sos_top signed off, every own check passed)

``signoff/pending`` was empty. Both levels passed the goals (``placed_cells``
at most 22,550, ``power_mw`` at most 33.4 and 157 mW, die area and the region
rate) and the record check against ``runs/signoff.csv``. The flow's final
electrical reports found no miss at either level or corner. Of the 24
chains, each partition's four hold 775 or 776 flops, the top's seven core
chains 702 or 703 and its ``reg_clk`` chain 75, the spare flops included.

Hand-off
--------

``make handoff`` wrote 24 files, the lists of spares among them, from the
released layouts, and its views passed; its model check failed on two of 40
pairs, both at the slow corner's hold (below)::

    handoff: sos_top slow clock insertion 0.970 to 3.026 ns at 5000 register clock pins
    handoff: sos_top fast clock insertion 0.422 to 1.371 ns at 5000 register clock pins
    handoff: PASS (24 files)
    sos_part  func  slow   ld       hold     0.529    0.557    +28.1 OUTSIDE
    sos_top   shift slow   scan     hold     0.433    0.454    +21.0 OUTSIDE
    model_timing: FAIL (2 of 40 pairs outside +20 and -50 ps or missing, 0 problems in the sessions)

The 38 other pairs lie within +17.1 and -28.3 ps, and at the fast corner,
where hold binds, the load and scan groups within +4.3 and +11.2 ps.

Before and after
----------------

Release 1.3's figures are those of its release run (commit 1e20822),
release 1.4's those of this run. Setup and hold of the top are sign-off's on
the partition's timing views, and flat; insertion and skew are the flat
check's. Utilization is the cells' share of the core with the macros and
partitions, once routed, and with the decap. Leakage is that of the
netlist's cells at the typical corner (1.4: with the decap cells beside it),
from the kit's Liberty.

The block places 111,742 cells (release 1.3: 108,706), of them 2,352
spares.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sos_part`` 1.3
     - ``sos_part`` 1.4
     - ``sos_top`` 1.3
     - ``sos_top`` 1.4
   * - setup, slow corner (ns)
     - +0.161
     - +0.073
     - +0.139 (flat +0.136)
     - +0.073 (flat +0.074)
   * - hold, fast corner (ns)
     - +0.106
     - +0.099
     - +0.064 (flat +0.064)
     - +0.094 (flat +0.074)
   * - clock insertion, skew, slow corner (ns), flat
     -
     -
     - 3.026, 0.511
     - 3.104, 0.507
   * - clock insertion, skew, fast corner (ns), flat
     -
     -
     - 1.324, 0.245
     - 1.361, 0.236
   * - placed cells: function, spares
     - 21,758, none
     - 21,887, 448
     - 21,674, none
     - 21,842, 560
   * - hold cells
     - 611
     - 756
     - 910
     - 1,170
   * - decap cells, capacitance
     - none
     - 39,680, 1.353 nF
     - none
     - 39,217, 1.334 nF
   * - utilization, without and with decap
     - 53%
     - 54%, 81%
     - 84%
     - 84%, 89%
   * - power, typical corner, sustained workload (mW)
     - 30.85
     - 31.21
     - 145.06 with the partitions
     - 147.15 with the partitions
   * - leakage, typical corner (uW)
     - 6.3
     - 6.4, with decap 36.5
     - 7.6 (own cells)
     - 7.8, with decap 37.5 (own cells)
   * - static IR drop, worst rail
     - 0.072%
     - 0.062%
     - 0.172%
     - 0.141%
   * - global route overflow (tracks over the adjusted capacity)
     - 3
     - 0
     - 54 (Metal2 50, Metal3 3, Metal5 1)
     - 50 (Metal2 36, Metal3 8, Metal5 6)
   * - flow's final electrical report, slow and fast
     - no miss, read data at most 9.0 fF
     - no miss, read data at most 10.5 fF
     - no miss, read data at most 8.0 fF
     - no miss, read data at most 7.5 fF
   * - sign-off electrical check
     - PASS, 19 of 19
     - PASS, 19 of 19
     - PASS, 19 of 19
     - PASS, 19 of 19
   * - wire length (m)
     - 1.120
     - 1.126
     - 3.340
     - 3.376

The partition's setup fell by 0.088 ns. Its SRAMs lead their registers by
0.33 ns in place of 0.35 ns, and its worst path is now a load input
(``ld_data[2]``, +0.074 ns), ahead of the SRAM read data (+0.150 ns) and
the lanes' square root; why the load inputs fell was not traced. The top's
hold rose to
+0.094 ns with 260 more hold cells, since its groups aim 0.05 ns later
(``runs/spares_decap.rst``). The utilization with decap is the rows' share
that the decap fills, since the decap takes nearly every free site.

Spares, equivalence and LVS
---------------------------

``make check-spares`` measured each level's largest distance from a logic
cell of the synthesized netlist to the nearest spare of each kind::

    spare_reach sos_part: PASS (17020 logic cells within 250 um of a spare of each of 10 kinds, farthest 229.2 um; 99 control registers within 125 um)
    spare_reach sos_top: PASS (13436 logic cells within 250 um of a spare of each of 10 kinds, farthest 220.3 um; 149 control registers within 200 um)
    check-spares-planted: PASS (the gap in the nand2 spares is caught at both levels)

Both levels' equivalence and LVS passed with every spare in the netlist and
the layout. The proofs pair no spare flop with the RTL: the globally placed
partition's netlist holds 3,135 registers against the RTL's 3,079, its 56
spare flops, which reach only the scan path, and no spare gate reaches a
compared point (``make equiv-part``, which CI runs). The sign-off command's
equivalence check names no unmatched cell.

Not met or not checked
----------------------

- The hand-off's model check found two of its 40 pairs outside its bound,
  both at the slow corner's hold, where hold does not bind: the partition's
  load inputs (model +28.1 ps optimistic, bound +20 ps) and the top's scan
  inputs (+21.0 ps). The model lumps each input net's capacitance on its
  port, so the port's driver (``sg13g2_buf_4``) takes 0.143 ns into
  ``ld_data[33]`` in the model and 0.110 ns on the extracted net, which
  delays the data. At the fast corner the same groups lie within +4.3 and
  +11.2 ps. Release 1.3's pairs lay within +8.8 ps on input nets of the
  same kind (928 um of wire from ``ld_data[33]``'s pin to its buffer, 955 um
  in 1.4); why its worst pair stayed inside was not traced, and no fix was
  tried.
- The partition's decap bounds its droop at 0.154 V, 0.037 V over the margin
  that the slow corner's timing leaves (``doc/plan.rst``, "Release 1.4").
  No supply noise was simulated.
- The top's global route ends 50 tracks over its adjusted capacity, not 0
  (``runs/top_overflow.rst``). Detailed routing is clean.
- The line-up on release 1.3's partition views is compared after the tree
  only, since that build stopped at its final report on one south band sink
  0.212 ns after the band's mean (``runs/top_clock.rst``).
- The extra DRC rules ran on the partition in the whole sign-off run
  rec-part14 of the same layout, and on the top with ``make drc-full-top``
  on the first release run's build, whose layouts equal this run's byte for
  byte (run drc14, no marker in any deck's file).
- The hand-off models are compared with the layout at each port group's
  worst path, at the slow and fast corners only.
