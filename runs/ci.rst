CI dry run
==========

CI was run as it runs on a landing, twice: in a fresh clone of ``main`` with
no build folder, the locked sign-off limits beside the clone without write
permission, and ``bash .ci/run`` with ``CI=true``, no standard input and a
cleared environment. Only the variables that the installed tools read were
passed on (``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME``, ``PYTHON_EXE``,
``PYENV_ROOT``, ``LANG`` and the certificate paths), with a new, empty
``HOME``. Other layout and sign-off runs shared the machine, at a load average
of 8 to 15 on its 15 cores.

.. list-table::
   :header-rows: 1

   * - commit
     - steps passed
     - steps failed
     - duration
   * - ea45637
     - 13
     - 0
     - 837 s
   * - bd40ca1
     - 13
     - 0
     - 872 s

Steps
-----

The steps of the first run are listed in the order of ``make ci``, each with
the time from the start of ``.ci/run`` at which it had finished. The mutants
run beside the other steps from the start.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - finished after
   * - ``signoff-design-part``
     - lock, design and bench pass (bench 49 s)
     - 56 s
   * - ``synth``
     - ``sos_part`` 18,516 cells, ``sos_top`` 15,037 cells
     - 70 s
   * - ``check-withdrawn``
     - pass, 352 files, and the planted 1024x64 netlist fails
     -
   * - ``part-check``
     - the partition's flow through detailed placement, then the floorplan
       check passes all six items (utilization 53.03%)
     - 111 s
   * - ``part-check-planted``
     - the flipped macro is caught
     -
   * - ``check-global-place`` and its planted faults
     - pass, and all four faults are caught for their own reason
     -
   * - ``equiv-part`` and its planted case
     - equal to the RTL, and the swapped bits are found
     - 136 s
   * - ``checks-planted``
     - the extra read stage, the open scan enable and the unreset valid are
       caught
     - 191 s
   * - ``signoff-early-part``
     - partial, 4 checks pass, on the placed DEF
     - 231 s
   * - ``signoff-early-top``
     - partial, 4 checks pass, on the synthesized netlist
     - 264 s
   * - ``signoff-mutants-top``
     - lock, design, bench (97 s) and mutants (830 s) pass
     - 836 s

The last lines of the first run were these::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        14 of 14 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 830 s
            note: survivor 10 (all): rtl/sos_txgeo.sv:74: 'step == '0' inverted in 'if (step == '0) begin', in the logic of u_txgeo.ready
            note: survivor 17 (all): rtl/sos_lane.sv:396: u_part0.u_lane0.last_channel stuck at 1
            note: survivor 19 (all): rtl/sos_cf.sv:85: the case match for 'CHECK: begin' stuck at 0, in the logic of u_cf.step
            note: survivor 94 (control): rtl/sos_combine.sv:256: u_combine.write_last stuck at 0 in ...
            note: survivor 95 (control): rtl/sos_lane.sv:122: u_part2.u_lane1.depth_take stuck at 1 ...
            note: survivor 97 (control): rtl/sos_combine.sv:90: u_combine.part_valid is never reset
            note: survivor 106 (control): rtl/sos_seq.sv:199: '~config_first' stuck at 1, in the logic of u_seq.channel_send
    figures: bench_region_cycles=67622
    SIGNOFF PARTIAL sos_top (not signed off): 4 passed; not run: coverage, gatesim, ...
    ci: 13 passed, 0 failed

The second run, on the commit that also holds ``make handoff`` and the top's
routed flow, passed the same steps with the same seven survivors. Its other
steps were done after 272 s and its mutants took 865 s, at a load average of
13 to 15, and it ended with ``ci: 13 passed, 0 failed`` after 872 s.

Findings
--------

No step failed. The mutants set the duration: all other steps were done after
264 s, and the mutants alone took 830 s at four threads (865 s in the second
run). CI therefore stays within the aim of 20 minutes by about five minutes,
and far within the limit of 180. Seven mutants survived, all noted and none failing the run.

The top's early sign-off run reads the synthesized netlist, and CI builds the
partition only as far as placement, so no timing view of ``sos_part`` exists
in CI. The run says so::

    note: there is no Liberty yet for sos_part (build/sos_part/views/sos_part_slow.lib), so its
    paths, unconstrained endpoints and unclocked registers were not judged

The top's constraints are therefore checked in CI only on paths that stay in
the top.

Run with the model check
------------------------

Commit 2c14e4a added the reference model's own checks and the cases' match
with the generator as the first step, and two bench runs. CI was run again as
above, in a fresh clone beside the locked limits with an empty ``HOME``
(``.ci/run``), and ended ``ci: 14 passed, 0 failed`` after 15.6 minutes. The
model step took under a minute. The partition's mutants left two survivors
and the top's seven, the same places as in the whole sign-off build of
26e6954 less the two that the partition's new hold check catches
(``make_signoff.rst`` gives the reason for each that is left)::

    PASS  mutants      2 of 2 items passed, 733 s
            note: survivor 8 (all): rtl/sos_lane.sv:78: u_lane0.issue_channel is never reset
            note: survivor 93 (control): rtl/sos_lane.sv:110: u_lane0.stage_valid[7] stuck at 1 in ...

Run at the release commit
-------------------------

CI was run once more at the release commit 2b00f58, in a fresh clone with an
empty ``HOME`` (``env -i`` with the path and the kit's variables, then
``.ci/run``), beside the release run's ``make signoff``. It now holds 16
steps: the mutants' redundancy proofs (``formal``) and the planted abstract
of the antenna check (``part-check-antennas-planted``) joined. All passed::

    ci: signoff-mutants-part, from the background
            note: survivor 8 (all): rtl/sos_lane.sv:78: u_lane0.issue_channel is never reset
            note: survivor 93 (control): rtl/sos_lane.sv:110: u_lane0.stage_valid[7] stuck at 1 ...
    ci: 16 passed, 0 failed
    real    11m36.707s

The run took 11.6 minutes, within the aim of 20. The mutants left the nine
survivors of the whole sign-off runs; seven of them are proved redundant by
the ``formal`` step and two are open (``mutants.rst``).

Release 1.1
-----------

For release 1.1, CI checks the patched top and leaves the layout to
``make signoff``. It applies and synthesizes the RTL patch first, runs the
1.1 top's lock, design, bench, coverage and mutants (``signoff-mutants-eco``)
and the partition's in the background, proves the 1.1 survivors redundant
(``formal-eco``, with its planted mutants), writes the ECO's netlist patch and
checks the patch's sources for withdrawn shapes, and keeps release 1.0's top
at its bench and early check. Release 1.0's top mutants left CI, since the
patched top's draw covers the same RTL.

A first run at ee5fed3 failed one step: the partition's mutant run, started
in the background, refused ``build/signoff/sos_part``, which another run of
the sign-off command had written. Each run now has a folder of its own
(2c277d8). The run at the release commit 114e456, in a fresh clone with an
empty ``HOME`` and beside the release run's top sign-off, passed every
step::

    ci: signoff-mutants-eco, from the background
    PASS  mutants      2 of 2 items passed, 1044 s
    ci: signoff-mutants-part, from the background
    PASS  mutants      2 of 2 items passed, 385 s
    ci: 23 passed, 0 failed
    real    17m27.525s

The 17.5 minutes were taken with the release run's sign-off on the same
machine; the 1.1 top's mutant run sets the duration.

Folded main line
----------------

Release 1.1 was folded into the main line at ee735b1, so CI lost the ECO's
steps (the patch applied and synthesized, its netlist patch, the
withdrawn-shape and early checks of the ECO's files and the ECO top's
mutants) and runs the top's mutants again beside the partition's, 16 steps
in all. It was run once at 08294a0 in a fresh clone with an empty build
folder and an empty ``HOME``, as ``env -i`` with the path and the kit's
variables and ``SIGNOFF_THREADS=4``, through ``.ci/run``, whose package step
found everything installed. Other layout and sign-off runs shared the
machine, at a load average of up to 24 on its 15 cores. Every step passed.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - finished after
   * - ``check-model`` to ``signoff-early-top``
     - 14 steps pass: ``formal`` proves its 9 tasks and refutes both planted
       mutants (at steps 7 and 9), synthesis gives 18,516 cells in
       ``sos_part`` and 15,114 in ``sos_top``, the placed partition is
       equivalent to the RTL, and every planted fault is caught
     - 198 s
   * - ``signoff-mutants-part``
     - mutants 29 of 30 and 19 of 20 (control), lines 100%, branches 96.4%
     - 995 s
   * - ``signoff-mutants-top``
     - mutants 27 of 30 and 16 of 20 (control), lines 99.7%, branches
       98.3%
     - 1,150 s

The top's survivors are those of release 1.1's draw, with the same numbers
and lines, now reported in ``rtl/``::

    PASS  bench        16 of 16 items passed, 401 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1147 s
            note: survivor 6 (all): rtl/sos_cf.sv:91: the case match for 'CHECK: begin' stuck at 0, ...
            note: survivor 10 (all): rtl/sos_txgeo.sv:74: 'step == '0' inverted in 'if (step == '0) begin', ...
            note: survivor 17 (all): rtl/sos_lane.sv:409: u_part0.u_lane0.last_channel stuck at 1
            note: survivor 94 (control): rtl/sos_combine.sv:256: u_combine.write_last stuck at 0 in ...
            note: survivor 95 (control): rtl/sos_lane.sv:121: u_part2.u_lane1.depth_take stuck at 1 ...
            note: survivor 97 (control): rtl/sos_combine.sv:90: u_combine.part_valid is never reset
            note: survivor 107 (control): rtl/sos_seq.sv:203: '~config_first' stuck at 1, ...
    ci: 16 passed, 0 failed
    real    19m11.281s

The partition kept its survivors 8 and 93. The ``formal`` step proves 6, 10,
94, 95 and 97 and the partition's two redundant, and 17 and 107 stay open
("Surviving mutants", section "Release 1.1").

The run took 19.2 minutes, within the aim of about 20 by under a minute, and
the top's mutants set it. The other steps were done after 198 s. The
twelve top runs took 44 s in the top's run and 41 s in the partition's,
against about 25 s alone, so the load of the other runs cost most of the
margin. ``make sim-planted`` and the final top's floorplan check are not in
CI.

What was not checked
--------------------

Both runs used the tools and packages that are installed on this machine, so
a missing install step in ``.ci/run`` would not show. The environment that was
passed on is the one that the tools were seen to need here, not a copy of the
landing's own.

Release 1.2 candidate
---------------------

CI ran once more through ``.ci/run`` in a fresh clone of commit 5a00bc3, with
an empty ``HOME`` and ``SIGNOFF_THREADS=4``, beside a release build of the
same commit, and passed every step in 1,058 s (17.6 minutes)::

    PASS  mutants      2 of 2 items passed, 1054 s    (sos_top)
    PASS  mutants      2 of 2 items passed, 996 s     (sos_part)
    ci: 16 passed, 0 failed

The top's mutants caught 28 of 30 and 17 of 20 with its clock gates in the
RTL, and the partition's 29 of 30 and 19 of 20. The top's survivors 8, 16,
93 and 94 and the partition's 9 and 92 are those that ``make formal`` proves
redundant, under the numbers of this draw; 103 (the sequencer's
``~config_first`` stuck at 1) stays open. The twelve top runs took 48 s in the
top's run and 54 s in the partition's under the load of the release build.
The later commits up to the release change the partition's final report,
the records and the documents, none of which CI reads.

Release 1.2.1
-------------

CI ran as ``make ci`` in a fresh clone of commit f2f67ef, which records
release 1.2.1, with an empty ``HOME``, after the release run, and passed
every step in 1,117 s (18.6 minutes)::

    PASS  mutants      2 of 2 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 1073 s
    ci: 16 passed, 0 failed

``make formal`` in that run proves every survivor of both levels' draws
redundant, the top's 103 and the partition's 1 and 14 among them
(``mutants.rst``). CI does not build past global placement, so the top's
new clock line-up and electrical stop are not in it.

Release 1.3
-----------

CI ran as ``make ci`` in a fresh clone of commit 1e20822, release 1.3, with
an empty ``HOME``, beside the release run's hand-off and top DRC, and passed
every step in 1,080 s (18.0 minutes)::

    PASS  mutants      2 of 2 items passed, 1079 s
    PASS  mutants      2 of 2 items passed, 1028 s
    ci: 16 passed, 0 failed

The partition's global placement and the early checks run at the grade's
8.0 ns constraints, and ``make formal`` proves every survivor of both
levels' draws (``mutants.rst``).

Release 1.4
-----------

CI ran as ``.ci/run`` in a fresh clone of commit a6af7a4 with an empty
``HOME``, beside the first release run, and failed two steps in 1,135 s::

    ci: check-global-place FAILED
    ci: check-global-place-planted FAILED
    ci: 14 passed, 2 failed

The check's session removes every standard cell before its grid and macro
checks, and the spares' tie nets are dont-touch, so the database refused to
remove them. Commit 9ad2953 lifts dont-touch in the check's copy. CI then
ran in a fresh clone of 9ad2953 and passed every step in 1,097 s
(18.3 minutes)::

    PASS  mutants      2 of 2 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1042 s
    ci: 16 passed, 0 failed

The later commits of release 1.4 change the hand-off and flat checks and the
documents. CI ran once more in a fresh clone of 878e9a2, with the release's
records, and passed every step in 854 s (14.2 minutes, with the machine
otherwise idle).

Release 1.4.1
-------------

CI ran as ``.ci/run`` in a fresh clone of commit 24055d7 with an empty
``HOME``, after the release run, and passed every step in 744 s (12.4
minutes). ``make formal`` ran the new task ``regs_scale_reset`` and its
planted mutant, and ``make checks-planted`` the planted netlist of ``make
check-reset-data``::

    checks-planted: PASS (the extra read stage, the open scan enable, the unreset valid and the reset as data are caught)
    ci: 16 passed, 0 failed
