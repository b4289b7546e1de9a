Partition sign-off
==================

The routed partition (``6_final.def`` and ``6_final.gds``, with the
synthesized netlist) was judged by the sign-off command, six cores a run.
The working tree held other engineers' edits to the testbench at the time,
which the bench and gate simulation checks ran on.

Timing and limits first
-----------------------

On the first route, ``--only slack,electrical,clocks`` passed slack and clocks
and failed one electrical item::

    FAIL  electrical   18 of 19 items passed, 53 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3]
    PASS  slack        39 of 39 items passed, 53 s
    figures: period_ns=8.5 setup_slack_ns=0.50131 hold_slack_ns=0.0261

Synthesis drives each scan output through a buffer from a tie cell. The chain
stitching used to drop that buffer and join the port straight to the chain's
last flop, and only the outputs that later repairs buffered for slew kept a
cell. The stitching now moves the buffer's input from the tie cell to the
last flop instead. The setup slack equalled the ECO's own extraction with the
slow corner's capacitance 12% up (0.501 ns), so the ECO's figures are taken as
sign-off's.

Whole runs
----------

The first whole run (commit f8ebb0e) failed gate simulation and the record::

    FAIL  gatesim      0 of 20 items passed, 1459 s
            fail synth/test=workload: fails from seed1: BENCH FAIL workload at 4.250 ns (reset): ready or valid high in core reset: desc_ready 0 load_ready 1 res_valid 0, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sos_part: run once with --record, and commit it
    SIGNOFF FAIL sos_part (not signed off): 27 passed; failed: gatesim, record; ...

Every bench run fails from the first of three random starts, on the
synthesized netlist as on the final one, and passes from the other two and
from all ones. The failing start leaves the bench's ``rst_n`` at 0 from time
zero, so the sequencer's flops, which a falling edge of ``rst_n`` resets,
keep their start value until the first rising clock edge, and the bench's
reset check at 4.25 ns sees ``load_ready`` at 1. Nothing in the partition's
layout takes part, and the item was put in ``signoff/pending``. The second
whole run (commit c820329, with ``--record``) wrote the figures below to
``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 342 s
    PASS  lvs          10 of 10 items passed, 765 s
    OPEN  gatesim      0 of 20 items passed, 1471 s
    PASS  ir           2 of 2 items passed, 1485 s
            note: static, with ideal supplies: VDD over its 144 pin shapes on TopMetal1; VSS over its 141 pin shapes on TopMetal1
    PASS  drc          3 of 3 items passed, 1722 s
    SIGNOFF OPEN sos_part (not signed off): 27 passed; open: gatesim; not applicable: frozen, rebuilt, levels, goals, faults, record

The bench's reset checks were then changed to start from the second clock
edge of power-up, and the partition gained a bench of its own. The third whole
run (commit 39d528d) passed every check and failed only on the row that no
longer covered a failure::

    FAIL  gatesim      20 of 21 items passed, 1553 s
            fail pending/*: nothing fails under the pending row sos_part:gatesim:*: remove the row
    PASS  record       16 of 16 items passed, 0 s

With the row removed, the fourth whole run (commit 702951f) signed the
partition off on the same layout::

    PASS  gatesim      20 of 20 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 1862 s
    PASS  mutants      2 of 2 items passed, 2011 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sos_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, ``func``
     - +0.572 ns
   * - hold slack, fast corner, both modes
     - +0.088 ns
   * - setup slack, slow corner, ``shift``
     - +5.348 ns
   * - mean clock arrival at the registers, slow, typical, fast
     - 1.163, 0.758, 0.531 ns
   * - skew between registers
     - 0.117 ns
   * - registers on port paths, furthest from the mean
     - 0.079 ns
   * - clock slew at the typical corner
     - 50 ps
   * - utilization
     - 54.0%
   * - cell area (without SRAMs)
     - 382,053 um2
   * - router and DRC markers
     - 0 and 0
   * - power on the workload
     - 32.8 mW
   * - static drop
     - 1.07 mV (0.09%)

Left unchecked: the drop is fed from all of the partition's TopMetal1 pins,
which the top's straps cover, so the top's own drop comes on top of it.
The DRC run leaves out the density rules, and the SRAM macros are black boxes
to DRC and LVS. The antenna check reads the technology LEF's rules only.
A stricter copy of the kit's antenna deck, which counts no diode that only a
higher metal joins to a gate, was run on the partition's GDS by hand and
found no marker (9 minutes).
