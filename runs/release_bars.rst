Release bars of release 1.0
===========================

Release 1.0 (commit 2b00f58) was signed off with plain runs of the sign-off
command. Its release bars were run afterwards on 2026-12-20, in a clone of
that commit whose build folder is the release run's own build
(``/var/cache/dibrugarh-sos/release``, with the layouts, views and reports
of ``make signoff`` and ``make handoff``). Nothing was rebuilt and make was
not run. Each level ran alone with four threads, from an empty ``HOME`` with
only the path and the kit's variables::

    signoff run signoff/sos_part.toml --release --out build/release_bars/sos_part -j 4
    signoff run signoff/sos_top.toml --release --out build/release_bars/sos_top -j 4

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - duration
   * - ``sos_part``
     - PASS
     - 30 passed, not applicable: frozen, rebuilt, levels, faults
     - 20.5 min
   * - ``sos_top``
     - FAIL
     - 27 passed, failed: drc, lvs (error), levels, record
     - 71.5 min
   * - ``sos_top``, partition report of its release run
     - PASS
     - 31 passed, not applicable: frozen, rebuilt, faults
     - 26 min

Neither configuration lists a fault, so no fault marked for a release ran.
At a release the command leaves out the kit's extra DRC rules on any design
of over 10,000 cells. The partition's DRC therefore ran 590 rules, against
the 862 of its plain run.

Partition
---------

The partition passed. Its extra bench (``tb/sos_part_tb.sv``) no longer
counts, so coverage and mutants rest on the top's bench alone, in which all
four partitions stand. No bench was changed.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - plain run
     - release run
   * - lines
     - 90%
     - 100% (210 of 210)
     - 100% (210 of 210)
   * - branches
     - 90%
     - 96.4% (54 of 56)
     - 94.6% (53 of 56)
   * - mutants, all
     - 26 of 30
     - 29 of 30
     - 27 of 30
   * - mutants, control
     - 14 of 20
     - 19 of 20
     - 18 of 20

The draw was the same in both runs. Three mutants that the extra bench's run
``seed=2 test_mode=1`` caught survive at the release::

    survivor 1 (all): rtl/sos_part.sv:160: psum_s1[14] stuck at 0 in 'if (sum_valid[1]) begin' ...
    survivor 13 (all): rtl/sos_lane.sv:411: u_lane1.sum_valid stuck at 1
    survivor 90 (control): rtl/sos_lane.sv:114: u_lane0.pixel_start stuck at 1 as the condition of
        'if (pixel_start) begin', in the logic of u_lane0.transmit_q

Survivors 1 and 13 change the lane 1 sums only between ``psum_valid`` cycles,
and the top takes the sums only with ``psum_valid``. Survivor 90 loads
``transmit_q`` in every cycle, which shows only where ``cmd_data`` changes
between a pixel command and the take of its transmit distance. The top's
sequencer holds ``cmd_data`` between commands, and only the extra bench
drives random data there. The new uncovered branch is the ``test_mode`` arm
of ``rtl/sos_reset_sync.sv:19``, which only that bench raises. No top-level
test can reach these places without reaching inside the design.

The bars are met with one mutant to spare in the draw over all modules.
Catching the three would need a bench that drives the partition on its own
ports, in place of the top's bench, which would change release 1.0's runs.

Top
---

The top failed on four checks::

    ERROR lvs  error inside/sos_part: nothing shows that this macro is clean: give its SPICE as
               netlist, or give its gds and sign that off first
    FAIL  drc  fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid ...' at
               (3677.20, 2052.08) in sos_top ...
    FAIL  levels  fail sos_part: no run of its own has judged this GDS
    FAIL  record  fail power_mw: 23.031, recorded as 154.36 (within 3.09)

All four have one cause. ``make handoff`` ran after ``make signoff`` in the
release run, and its first step builds ``part-views`` and ``top-final``,
which ran the flow's finish stage again. That merged both levels' GDS files
anew at 14:10, after the sign-off runs had read them (from 13:06). The
layouts did not change, because a GDS file holds its write time in its
header. With those dates set to zero, the partition GDS that the plain run
checked and the one that the release run checked are equal, and so are the
merge of 14:10 and a later one of the same DEFs in another build. The file
digests differ, however.

The top's configuration names the partition's plain report
(``build/signoff/sos_part/report.json``), which holds the digest of the
earlier file, so no run on record had judged the partition's present GDS:

* ``levels`` failed on that directly.
* ``lvs`` could not check inside the partition, and reported an error.
* ``drc`` checked the partitions flat. The SRAMs inside them are not black
  boxes there, and the kit's own SRAM GDS has 256 Metal1 pin shapes 1 nm off
  the 5 nm grid (at 33.6 to 34.2 um in the macro). At four markers a shape
  and 16 macros, that gives the 16,384 markers. The top's two score maps stay
  black boxes and gave none.
* ``record`` counted no power for the partitions, which count only with a
  passing run of their own, so the block's power fell from 154.36 mW to
  23.03 mW.

The same digest comparison holds in a plain run, so a plain top run on this
build would fail the same way. That run was not made.

Fix and result
--------------

The partition's release run had checked the present GDS. The top was run
again with a copy of its configuration that differs in two lines, its name
and the partition's report path (``build/release_bars/sos_part/report.json``),
and it passed every check. The copy was not committed::

    PASS  lvs     11 of 11 items passed
    PASS  drc     3 of 3 items passed
            note: black boxes, not checked inside: sos_part (passed in build/release_bars/sos_part/report.json)
    PASS  levels  1 of 1 items passed
    PASS  record  16 of 16 items passed
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - item
     - partition's plain report
     - partition's release report
   * - DRC markers
     - 16,384
     - 0
   * - LVS inside ``sos_part``
     - error
     - black box, passed in its own run
   * - levels
     - fail
     - pass
   * - power
     - 23.03 mW
     - 154.19 mW
   * - top mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

The release commit itself still names the plain report. A later release
avoids the fault where the partition's release run writes to the folder that
the top's configuration names, and where no make target rewrites a GDS file
between the sign-off runs and the hand-off. As long as ``make handoff``
builds ``top-final`` again, it must run before ``make signoff``, or the
sign-off runs must follow it.

Not checked
-----------

No plain run was made on the rewritten GDS files, and the kit's extra DRC
rules did not run at either level. The three partition survivors are
neither caught nor proved.
