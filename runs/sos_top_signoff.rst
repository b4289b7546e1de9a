Top sign-off
============

The routed top of commit bd40ca1, built on the views of the signed-off
partition (signoff-4), was judged whole by the sign-off command
(``signoff run signoff/sos_top.toml --out build/signoff/sos_top``). The run
took about 95 minutes, of which the DRC deck took 70 on two cores. It passed
25 checks, among them slack, clocks, constrained, exceptions, sdc, routing,
antenna, grid, ir, power, gatesim, equiv, rtl, coverage and mutants, and
failed six::

    FAIL  structure    5 of 6 items passed
            unread_input: 27 unread inputs not listed under [[allow]]: cfg_addr[0], cfg_addr[1], cfg_wdata[18], ...
    FAIL  electrical   16 of 19 items passed
            capacitance/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_0__f_clk_south/X 314.9 fF (at most 300)
            port_buffers: 43 ports meet logic with no buffer or pad between: cfg_ack, cfg_addr[10], ...
    FAIL  drc          16384 of '3.1 metal1_pin_Offgrid' at (3677.20, 2052.08) in sos_top, ...
    ERROR lvs          inside/sos_part: nothing shows that this macro is clean
    FAIL  levels       sos_part: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for sos_top
    SIGNOFF FAIL sos_top (not signed off): 25 passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +0.010 ns
   * - hold slack, fast corner
     - +0.085 ns
   * - clock latency (top's own registers), skew
     - 2.524 ns, 0.287 ns
   * - IR drop
     - 0.095% (1.14 mV)
   * - power on the workload (partitions from their Liberty only)
     - 22.8 mW, an estimate
   * - placed cells, cell area
     - 23,174, 495,966 um2
   * - die
     - 3,828.0 x 2,551.5 um

Causes and fixes
----------------

* The unread inputs are bits that the interface leaves unused
  (``cfg_addr[1:0]``, ``cfg_wdata`` above bit 18, ``desc_data[15:5]``); commit
  4534837 lists them under ``[[allow]]`` with that reason.
* The ports without a buffer and the one clock buffer over its load limit are
  mended in the flow by commit 8f17c26 (a buffer at every port, and the
  clock's long taps split).
* ``levels`` and ``lvs`` look for a sign-off run of the partition on the very
  GDS file that the top names. The top names the copy in
  ``build/sos_part/views/``, while the partition's run judged
  ``6_final.gds`` of its own results, so the top must name that file (or the
  partition's report).
* The DRC markers lie over the upper east partition (``u_part3``, R180), on
  Metal1 pin shapes. A KLayout query of the Metal1 pin layer (8/2) of the
  routed GDS (commit 77b2532) finds 28,620 shapes off the 5 nm grid, every
  one of them inside the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` cells
  (``RM_IHPSG13_1P_BLDRV``, for example a shape at x = 0.601 um in the
  macro's own frame), and none elsewhere. The partition's GDS holds the same
  kind of shapes inside its four SRAMs (3,180), and its own DRC passes,
  where the kit's macros are judged as black boxes. In the top the SRAMs sit
  inside ``sos_part``, which the run judged as a block of the project's own
  because it found no passing run of the partition on that GDS (the same
  cause as the ``lvs`` and ``levels`` items). Commit 8f17c26 names the
  partition's passing report for its macro entry; the next whole run shows
  whether that clears the markers too.
* ``record`` needs a ``--record`` run once the top passes.

Flat timing and clock tree
--------------------------

The project's own flat scripts read both levels' sign-off netlists and
parasitics (signoff-4 and top-signoff-2) with the partition's SPEF under each
of its four instances (commit 90eb1df, which lets unread input ports go
without parasitics)::

    flat_timing func slow: setup 0.011 ns (total 0.000), hold 0.303 ns (total 0.000)
    flat_timing func fast: setup 2.748 ns (total 0.000), hold 0.089 ns (total 0.000)
    flat_timing shift slow: setup 0.174 ns (total 0.000), hold 0.304 ns (total 0.000)
    flat_timing shift fast: setup 5.485 ns (total 0.000), hold 0.089 ns (total 0.000)
    flat_timing: PASS (setup and hold in func and shift, slow and fast)
    clock_tree clk: 16998 sinks, insertion 2.721 ns, skew 0.519 ns
    clock_tree reg_clk: 73 sinks, insertion 0.565 ns, skew 0.034 ns
    clock_tree: PASS (clk within 5.1 ns of insertion and 0.7 ns of skew)

The first flat runs stopped on 27 drivers without parasitics, all of them the
unread input ports above, which carry no wire.

Second whole run
----------------

The routed top of commit 77b2532, with the unread inputs listed, the ports
buffered, the clock's long taps split, the partition's passing report named
for its GDS and a second repair round after routing, passed every check
(``signoff run signoff/sos_top.toml --out build/signoff/sos_top --record
-j 4``, 42 minutes). With the partition's report named, the DRC deck took
the partitions as black boxes, and the SRAM markers were gone::

    PASS  structure    7 of 7 items passed
            note: unread inputs that are listed: 27
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
            note: black boxes, not checked inside: sos_part (passed in build/signoff/sos_part/report.json)
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS sos_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (bd40ca1)
     - second run (77b2532)
   * - setup slack, slow corner
     - +0.010 ns
     - +0.044 ns
   * - hold slack, fast corner
     - +0.085 ns
     - +0.067 ns
   * - clock latency (top's own registers), skew
     - 2.524 ns, 0.287 ns
     - 2.697 ns, 0.279 ns
   * - port skew
     -
     - 0.160 ns
   * - IR drop
     - 0.095%
     - 0.092% (1.11 mV)
   * - power on the workload
     - 22.8 mW, the partitions from their Liberty only
     - 154.4 mW, each partition with the 32.8 mW of its own run
   * - placed cells, cell area
     - 23,174, 495,966 um2
     - 23,734, 500,437 um2

The run wrote the top's figures to ``runs/signoff.csv``. The DRC ran without
the kit's extra rules and without density rules, as its notes say, and the
top carries filler cells but no metal fill. The flat figures of this layout
from the project's own clock report are 2.914 ns of insertion and 0.584 ns
of skew at the slow corner (``sos_top_clock.rst``).


Flat timing and clock tree on the passing top
---------------------------------------------

The same scripts on the sign-off parasitics of signoff-4 and top-signoff-3
(run flat-2, at commit 38a24d1)::

    flat_timing func slow: setup 0.045 ns (total 0.000), hold 0.303 ns (total 0.000)
    flat_timing func fast: setup 2.659 ns (total 0.000), hold 0.066 ns (total 0.000)
    flat_timing shift slow: setup 0.118 ns (total 0.000), hold 0.310 ns (total 0.000)
    flat_timing shift fast: setup 5.388 ns (total 0.000), hold 0.066 ns (total 0.000)
    flat_timing: PASS (setup and hold in func and shift, slow and fast)
    clock_tree clk: 16998 sinks, insertion 2.905 ns, skew 0.591 ns
    clock_tree reg_clk: 73 sinks, insertion 0.746 ns, skew 0.035 ns
    clock_tree: PASS (clk within 5.1 ns of insertion and 0.7 ns of skew)
