Release 1.1 bench and function checks
=====================================

Release 1.1 adds ``SPEED_MASK`` to the top. Its bench is release 1.0's bench
with ``eco/tb.patch`` applied by ``make eco-tb``, run on the RTL that
``make eco-rtl`` patches. The reference model gained the mask with every
earlier case unchanged, and the generator wrote three new cases
(``mask_load``, ``mask_cases`` and ``mask_pitch``).

Runs
----

Release 1.0's eleven runs are kept, with ``offcentre`` and ``deep`` joined in
the run ``windows`` so that the two new runs fit in twelve. The seconds are
the simulator's own wall time in the sign-off command's bench check of run
fn (below), with other layout and sign-off runs on the machine at a load
average near 7.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what is new in 1.1
     - seconds
   * - ``workload``, ``config``, ``zero_tie``, ``reuse``, ``backpressure``
     - as in 1.0
     - ``SPEED_MASK`` in every read-back of the registers
     - 2.7, 2.6, 2.3, 2.4, 2.3
   * - ``windows``
     - ``offcentre+deep``
     - the two 1.0 runs in one
     - 2.3
   * - ``core_reset``
     - ``deep+workload``
     - ``PITCH`` and ``SPEED_MASK`` written before each of the four resets in
       mid-load and read back as 1229 and 0xFFFF, the region then run and
       checked; a ``SPEED_MASK`` read and a write raised in the first
       ``reg_clk`` cycle after a core reset
     - 3.8
   * - ``core_reset_ack``
     - ``workload``
     - ``SPEED_MASK`` in the read-back
     - 2.2
   * - ``reg_reset``
     - ``mask_pitch``
     - ``PITCH`` 1331 and ``SPEED_MASK`` 0x00FC written during region 0, the
       register port resets, a first-cycle read (0x00FC) and a first-cycle
       write after a reset, region 1 run on the values left
     - 2.5
   * - ``regs``
     - ``deep``
     - ID 0x534F5302, ``SPEED_MASK`` among the read/write registers (bits
       31:16 read 0), 0x0024 in place of 0x001C among the unused addresses
     - 2.2
   * - ``mask_load``
     - ``mask_load``
     - three regions back to back with masks 0x00F0, 0x0F00 and 0x00F0, the
       next mask written during every load once the previous result has left
     - 3.5
   * - ``mask_cases``
     - ``mask_cases``
     - two writes stepped across an acceptance, a zero numerator under
       0x0002 (speed 1, CF 0), mask 0 with signal (no signal), 0x0002 on a
       zero region (no signal, speed 0)
     - 6.3

The mask is written late in each load because the previous region's choice
runs about 330 cycles into it. At that point the working copy and the
programmed register both hold another mask than the choice copy, so a choice
that read either would be wrong.

A region whose write is stepped is accepted with the whole old or the whole
new mask. The bench cannot see the core's write cycle, so it holds the result
to either word from the model (``expect_alt.hex`` gives the other) and only
requires the new mask where the acknowledge came before the acceptance edge
and the old one where the request rose after it. A scratch copy of the bench
that printed the cycle of the core's write (not committed) gave:

.. list-table::
   :header-rows: 1

   * - region
     - descriptor released after the request
     - write performed
     - mask used
   * - 0
     - 11.37 ns
     - one cycle after the acceptance edge
     - old, 0x00F0
   * - 1
     - 18.37 ns
     - at the acceptance edge
     - new, 0x000C

Across releases of 1.37 to 25.37 ns the RTL always gave the new mask when the
write was performed at or before the acceptance edge and the old mask when it
came one cycle or more later, as the rule of ``SCALE`` states.

Results
-------

Run fn was made at commit af39104 (bench of 2a3f145, cases of af39104) with
``make eco-rtl`` and::

    signoff run signoff/sos_top_eco.toml --only lock,design,bench,coverage,mutants --out build/bench11/fn -j 4

.. code-block:: text

    PASS  bench        16 of 16 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 386 s
    PASS  mutants      2 of 2 items passed, 1010 s
       all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
       control pass 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

The command does not take ``--release`` with ``--only``, so the release bars
were read from a whole run at commit 3be4ef4, whose bench, cases and RTL patch
are those of ee5fed3::

    signoff run signoff/sos_top_eco.toml --release --out build/bench11/release -j 4

The release bars leave out extra benches, and the 1.1 top has none, so its
function figures are those of run fn. Gate-level simulation passed all
twelve runs on the synthesized and the final netlist, each from three random
starts and from all ones.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 810 s
    PASS  coverage     3 of 3 items passed, 941 s
    PASS  gatesim      24 of 24 items passed, 1353 s
    PASS  mutants      2 of 2 items passed, 1910 s
    SIGNOFF FAIL sos_top_eco (not signed off): 26 passed; failed: power, ir, drc, lvs, levels, record; not applicable: rebuilt, faults

Of the failed checks, power, ir, drc, lvs and levels could not run, since the
partition's sign-off report (``build/signoff/sos_part/report.json``) was not
in the build folder at the time, and record has no row for ``sos_top_eco``
in ``runs/signoff.csv``. None of them is a function check.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - bar
   * - bench, Verilator
     - 12 of 12 runs, 35.0 s together in run fn, 31.7 s in the release run
       and 31.1 s in a bench-only run
     - 12 runs, 40 s
   * - bench, four states (``make sim-eco`` at 2c277d8)
     - 12 of 12 runs
     -
   * - gate-level simulation (release run)
     - 24 of 24 (12 runs on two netlists)
     -
   * - coverage, lines
     - 99.7% (789 of 791)
     - 90%
   * - coverage, branches
     - 98.3% (293 of 298)
     - 90%
   * - mutants, all
     - 27 of 30
     - 26 of 30
   * - mutants, control
     - 16 of 20
     - 14 of 20
   * - planted RTL faults (``make sim-eco-planted``)
     - 3 of 3 fail their run
     -
   * - ``make check-model``
     - 20 checks pass, 11 cases match the generator
     -

The uncovered lines are the clamp counter's saturation (``sos_regs.sv``
417 and 418), which a short run cannot reach. The uncovered branches are that
one, the grant wait of ``u_cf`` (the map grants it at once), the reset-acted
branches of the lane and partition, and the test-mode arm of
``sos_reset_sync``.

Survivors
---------

The draw fell on no line of the mask logic, and both runs drew the same
mutants with the same survivors, those of release 1.0 (``runs/mutants.rst``)
under the 1.1 numbering. ``make formal-eco`` proves the five redundant ones
on the 1.1 RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - survivor
     - change
     - answer
   * - 6
     - the case match for ``CHECK`` stuck at 0 in the logic of ``u_cf.step``
     - Redundant (1.0's 19). The step count wraps to 0 after the sixteenth
       divide step (``cf_step``).
   * - 10
     - ``step == '0`` inverted in the logic of ``u_txgeo.ready``
     - Redundant (``txgeo_ready``, with the 1.1 sequencer).
   * - 17
     - ``u_part0.u_lane0.last_channel`` stuck at 1
     - Open, as in 1.0. The row port passes only the true cycle, and the
       partition's own bench catches it.
   * - 94
     - ``write_last`` left out of ``u_combine.busy``
     - Redundant (``combine_write_last``, three tasks, with the 1.1
       sequencer).
   * - 95
     - ``u_part2.u_lane1.depth_take`` stuck at 1
     - Redundant (``lane_depth_take``). The lane is unchanged.
   * - 97
     - ``u_combine.part_valid`` never reset
     - Redundant (``combine_part_valid``). The combine is unchanged.
   * - 107
     - ``~config_first`` stuck at 1 in ``u_seq.channel_send``
     - Open, as in 1.0. The extra channel-0 command is overwritten by the
       true one before any pixel is in flight.

Since no mutant fell in the new logic, three planted faults in
``tests/cases`` stand for the review's hazards. Each is applied to a copy of
the 1.1 RTL and must fail its run with its message:

.. code-block:: text

    BENCH FAIL mask_load at 578437.750 ns (waiting for result 0): result of region 0: expected 0000000000912e95, actual 0000000000907a39
    BENCH FAIL mask_cases at 1728122.250 ns (waiting for result 2): result of region 2: expected 0000000001600001, actual 0000000001600000
    BENCH FAIL reg_reset at 59523.300 ns (access in the first cycle after a register reset): SPEED_MASK read in the first cycle after a register reset: expected 000000fc, actual 0000ffff

The model's mask checks reject the planted choice
(``tests/cases/model_mask_update_only.py``) on five rules, first the zero
numerator under 0x0002.

Not checked
-----------

* No fault makes a region take part of a mask, so "never in part" rests on
  the mask being copied as one register in one cycle.
* The twelve runs took 31 to 35 s together, always beside other layout and
  sign-off runs, which leaves 5 to 9 s below the 40 s bar. No run was timed
  on an idle machine.
* The stepped regions show only that each region took a whole mask. Which
  cycle decides is seen in the scratch copy alone, since the bench may not
  look inside the block.
