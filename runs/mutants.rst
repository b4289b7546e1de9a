Surviving mutants
=================

The sign-off command's mutants check left nine survivors within its bars,
seven at the top and two in the partition. Each was traced in the RTL, and
none can be caught by a better test: every one changes only state that is
reloaded before it is read, read only where the change cannot show, or seen
only inside the partitions, which the top's bench cannot reach. Seven are
proved redundant at their level's ports with sby (``make formal``), and two
at the top are left open.

Runs
----

Both levels were run at d23c58b, whose RTL and benches are those of 2c14e4a,
one level at a time with four threads::

    signoff run signoff/sos_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants/top
    signoff run signoff/sos_part.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants/part

No bench or RTL file changed afterwards, and the same commands run again
once the proofs were written (``--out build/mutants/top2`` and
``build/mutants/part2``) gave the same verdicts. The command does not read
the proofs, so it still lists the nine.

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
     - mutants step
   * - ``sos_top``
     - 27 of 30 caught, 2 more proved equivalent by the command
     - 16 of 20 caught, 2 more proved equivalent
     - 10, 17, 19, 94, 95, 97, 107
     - 800 s, 874 s
   * - ``sos_part``
     - 29 of 30 caught, 1 equivalent, 1 set aside
     - 19 of 20 caught, 1 equivalent, 2 set aside
     - 8, 93
     - 556 s, 516 s

The top's survivor 107 is the one numbered 106 at 2c14e4a.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - survivor
     - change
     - answer
   * - top 10
     - ``u_txgeo.ready`` set on every root step but the last, 16 cycles early
     - Proved by ``txgeo_ready`` (sequencer and transmit geometry). The
       sequencer reads ``geo_ready`` only at the end of a load, and a start
       comes only right after a descriptor or at the start of a pixel, so
       the root state ends long before 2,052 beats or a pixel's 128 cycles.
   * - top 17
     - ``u_part0.u_lane0.last_channel`` stuck at 1, so partition 0 gives
       eight ``psum_valid`` cycles a pixel command
     - Caught at the partition level, where the partition bench sees the
       extra cycles, and proved at the top by ``lane_last_channel`` in three
       tasks on release 1.1's RTL. The task ``lane`` shows that the mutant lane, and a second original
       that stands for lane 1, give the original's sums in every cycle and
       ``sum_valid`` wherever the original does. The task ``row`` holds two
       copies of partition 0, one with the mutant lane, beside a single
       partition 1, behind two copies of ``u_row_lo`` and the combine. The
       lane sums of both copies are cut to the original's, as the lane task
       allows, and partition 1's sums are free. Partition 1 gives
       ``psum_valid`` with the original partition 0, so the join passes only
       the true cycle, and the combine's ports agree except for the score
       maps' write data while ``map_write`` is low and ``clamp_count`` while
       ``clamp_valid`` is low. The maps take no write data then, and the
       task ``regs`` shows that ``u_regs`` keeps equal ports. The mutant
       combine's square products are cut free and tied to the original's
       where the magnitude was equal at the loading edge. A variant that ends
       the sums at channel 6 makes the lane task fail at step 57, and a
       bounded run of the row task fail at step 67, both where the
       original's ``sum_valid`` finds none in the variant. ``make formal``
       ran the three tasks in 28, 24 and 18 s.
   * - top 19
     - the step count of ``u_cf`` not cleared in ``CHECK``
     - Proved by ``cf_step``. The count wraps to 0 after the sixteenth divide
       step, so it is 0 whenever ``CHECK`` is entered.
   * - top 94
     - ``write_last`` left out of the combine's ``busy``
     - Proved by ``combine_write_last`` in three tasks. The task
       ``invariants`` shows on the sequencer and combine that
       ``write_last`` comes while the sequencer is idle or in the first two
       beats of a load. The task ``combine`` shows that the mutant's ports
       differ only in ``busy`` and only while ``write_last`` is high. The
       task ``survivor`` shows that two sequencers whose ``busy`` inputs
       differ only while idle or before the end of a load keep equal ports.
   * - top 95
     - ``u_part2.u_lane1.depth_take`` stuck at 1, so ``depth_square_field``
       follows ``depth_square_q`` every cycle
     - Proved by ``lane_depth_take``. The field differs from the original's
       only after a core reset that cuts a take short, and then only until
       the next pixel command, in slots that hold no channel.
   * - top 97
     - ``u_combine.part_valid`` loses its reset
     - Proved by ``combine_part_valid``, with the core reset coming through
       ``sos_reset_sync``. The register is cleared by the first clock edge
       of the reset, which the synchronizer always gives, so the ports agree
       outside the reset. Inside it ``busy`` differs, whose only reader, the
       sequencer, is held in the same reset.
   * - top 107
     - ``~config_first`` stuck at 1 in ``u_seq.channel_send``
     - Open. The sequencer sends one extra channel command for channel 0,
       with the last region's position, in the cycle before the true
       channel-0 command, which overwrites it in lane 0 of partition 0 one
       cycle later. In that cycle no slot that reads the stale position holds
       a channel, because the command before it was the extra one and not a
       pixel command. The weight, however, is read at stage 18, so the proof
       needs every lane to be empty when a descriptor is taken. That rests on
       ``returned`` counting exactly the pixel commands that have left the
       lanes, an invariant across the sequencer, both row ports, the control
       of all eight lanes and the combine's first stage (37 cycles from issue
       to ``tag_pop``), and it was not written. With it, the rest is a
       sequencer miter whose ports differ only in that one command and a
       partition miter whose command streams differ only there, with the
       lane's stages compared where their slot holds a channel, as in
       ``lane_depth_take``.
   * - part 8
     - ``u_lane0.issue_channel`` loses its reset
     - Proved by ``lane_issue_reset``. The count is read only while
       ``issue_active`` is high, and a pixel command sets it to 0.
   * - part 93
     - ``u_lane0.stage_valid[7]`` stuck at 1 in ``transmit_take``
     - Proved by ``lane_transmit_take``. Idle slots also take the middle copy
       of the transmit distance, but every slot that reads the field has its
       channel 0 take it first.

Proofs
------

Each proof reads the module as written and a copy that ``formal/mutate.py``
edits as the command's change describes, under ``build/mutants/formal``. A
miter drives both copies from the same inputs and asserts equal ports in every
cycle, from a start of zeros in registers and arrays as the command's own
proofs use, with every input and the reset free. Both copies are held in
functional mode (``scan_en`` and ``test_mode`` at 0). Auxiliary assertions that
compare the copies' registers, and a few invariants of the original, are
proved with the ports and make the proofs inductive. ``make formal`` ran the
nine tasks in 84 s (k-induction with yices, or ABC's ``scorr`` and ``pdr``),
and every task ended PASS.

Three abstractions are used, each allowing more behaviour than the design:

* The SRAM macros of both lane copies give the same read data, while the
  proof asserts that their enabled accesses are equal.
* The multiplying and root stages of the mutant lane are cut free and tied to
  the original's only where their inputs were equal at the loading edge.
* In ``combine_write_last``, the partitions and row ports are replaced by an
  answer that may come any time after a pixel command, at most once per
  command, and that a core reset drops.

``tests/cases/formal_cf_quotient.mutant`` changes the quotient of a
full-scale ratio, which is not redundant. ``make formal`` first runs it
through the ``cf_step`` miter and requires the proof to fail, which it does
at step 7. For 8, 10, 94, 95 and 97, a stricter miter that also requires
the mutated register (or ``busy``) to agree in every cycle fails with a
counterexample, and for 93 its induction does not close, so these mutants do
change their module's state and the proofs rest on the ports. Survivor 19
changes no register in any reachable state.

Release 1.1
-----------

The sign-off command's mutant draw on the top of release 1.1 (the RTL that
``make eco-rtl`` patches) fell on no line of the speed mask. Its survivors
are those of release 1.0, with 1.0's 19 now numbered 6, and the same proofs
cover them, run on the patched RTL by ``make formal-eco``. The partition
does not change in 1.1, so its survivors 8 and 93 keep their 1.0 proofs.

.. list-table::
   :header-rows: 1

   * - 1.1 survivor
     - 1.0 survivor
     - reported at, in ``build/eco/rtl``
     - proof
   * - 6
     - 19
     - ``sos_cf.sv:91``
     - ``cf_step``
   * - 10
     - 10
     - ``sos_txgeo.sv:74``
     - ``txgeo_ready``
   * - 17
     - 17
     - ``sos_lane.sv:409``
     - ``lane_last_channel``, three tasks
   * - 94
     - 94
     - ``sos_combine.sv:256``
     - ``combine_write_last``, three tasks
   * - 95
     - 95
     - ``sos_lane.sv:121``
     - ``lane_depth_take``
   * - 97
     - 97
     - ``sos_combine.sv:90``
     - ``combine_part_valid``
   * - 107
     - 107
     - ``sos_seq.sv:203``
     - open

The proofs of 1.1 are ``eco/formal.patch`` on ``formal/``, which
``make formal-eco`` applies to a copy in ``build/eco/formal``. The copy
stands beside the patched RTL in ``build/eco/rtl``, and its mutant files
name that RTL with the lines of 1.1, which ``formal/mutate.py`` checks
before it edits. The miters connect the new ports (``start_mask`` of
``u_cf``, ``speed_mask`` and ``choice_mask`` of ``u_seq``) and assert that
both copies give the same ``choice_mask``. Auxiliary assertions compare
``mask_work`` and the enable of the choice gate in ``u_seq``, without which
the k-induction of ``combine_write_last`` ends UNKNOWN at the
``choice_mask`` assertion, and ``found`` in ``u_cf``, which ``cf_step``
proves with or without it. The proofs of
95 and 97 need no change beyond their file names, because the lane and the
combine are the same in both releases.

Two planted mutants of the 1.1 ``sos_cf`` in ``tests/cases`` must make the
``cf_step`` proof fail, and ``make formal-eco`` runs them first: the
quotient mutant of 1.0 at its 1.1 line, and a choice that takes every speed
as enabled. ``make formal-eco`` is a step of ``make ci``.

A fresh clone of fe9f346 ran ``make formal-eco`` in 43 s. Every task ended
PASS, and both planted mutants were refuted. The times are the solver's own
wall time.

.. list-table::
   :header-rows: 1

   * - task
     - engine
     - result
     - seconds
   * - ``cf_step`` survivor
     - ABC ``scorr``, ``pdr``
     - PASS
     - 1
   * - ``txgeo_ready`` survivor
     - ABC ``scorr``, ``pdr``
     - PASS
     - 9
   * - ``combine_write_last`` invariants
     - k-induction, yices
     - PASS
     - 0
   * - ``combine_write_last`` combine
     - ABC ``scorr``, ``pdr``
     - PASS
     - 3
   * - ``combine_write_last`` survivor
     - k-induction, yices
     - PASS
     - 11
   * - ``lane_depth_take`` survivor
     - k-induction, yices
     - PASS
     - 10
   * - ``combine_part_valid`` survivor
     - ABC ``scorr``, ``pdr``
     - PASS
     - 0
   * - planted quotient
     - ABC ``scorr``, ``pdr``
     - fails at step 7
     - 2
   * - planted mask
     - ABC ``scorr``, ``pdr``
     - fails at step 9
     - 2

Not done
--------

Survivors 17 and 107 (the same numbers in both releases) are neither caught
nor proved. The proofs start from zeros, not from any state, and cover module
clusters, not the whole top. The planted mutants of 1.1 are refuted by auxiliary
assertions on the copies' registers (``quotient``, and ``best_cf`` with
``found``), which fail before any port differs. They show that the 1.1 proofs
can fail, but not which port would differ first.

Release 1.2
-----------

The clock gates of release 1.2 moved the RTL's lines, so each level's draw
is new. The release run of a1bbd76 and CI of 5a00bc3, whose RTL is the same,
drew these survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - survivor
     - mutant
     - fate
   * - top 8
     - ``sos_cf.sv:91``, the case match of ``CHECK`` stuck at 0
     - proved by ``cf_step``
   * - top 16
     - ``sos_lane.sv:452``, ``u_part0.u_lane0.last_channel`` stuck at 1
     - proved by ``lane_last_channel``
   * - top 93
     - ``sos_combine.sv:256``, ``write_last`` left out of ``busy``
     - proved by ``combine_write_last``
   * - top 94
     - ``sos_combine.sv:90``, ``part_valid`` never reset
     - proved by ``combine_part_valid``
   * - top 103
     - ``sos_seq.sv:221``, ``~config_first`` stuck at 1 in ``channel_send``
     - proved by ``seq_channel_send`` in four tasks (below), and the
       same mutant as release 1.1's 107
   * - partition 1
     - ``sos_part.sv:182``, ``psum_s1[14]`` stuck at 0 at the hold input of
       its load, so the bit clears in the cycle after each load
     - caught by the partition's own bench, and proved redundant at the
       block's ports by ``part_sum_hold`` in two tasks (below)
   * - partition 9
     - ``sos_lane.sv:78``, ``issue_channel`` never reset
     - proved by ``lane_issue_reset``
   * - partition 14
     - ``sos_lane.sv:454``, lane 1's ``sum_valid`` stuck at 1, so
       ``psum_s1``, ``psum_q1`` and ``psum_clamp1`` follow lane 1's running
       sums in every cycle
     - caught by the partition's own bench, and proved redundant at the
       block's ports by ``lane_sum_valid`` in two tasks and the ``row`` task
       of ``part_sum_hold`` (below)
   * - partition 92
     - ``sos_lane.sv:110``, ``stage_valid[7]`` stuck at 1 in
       ``transmit_take``
     - proved by ``lane_transmit_take``

Each level's catch rate stays above its bar: the partition caught 27 of 30
and 19 of 20 in the release run, the top 28 of 30 and 17 of 20 in CI.

Sequencer survivor 103
~~~~~~~~~~~~~~~~~~~~~~

The mutant sends one more channel command in the cycle after
``config_first``. It names channel 0 and carries the position left over from
the previous burst, and the true command for channel 0 follows one cycle
later. Partition 0 loads it into the position and weight of channel 0 in
lane 0, and the other partitions drop it on their ``part_id``. The two
designs then hold different values there until the true command arrives, or,
if a core reset drops that command, until the next descriptor's burst. The
proof ``seq_channel_send`` shows that no lane reads those registers in that
time. Its tasks pass on each other's conditions as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 62 16 8

   * - task
     - shows
     - engine
     - seconds
   * - ``sequencer``
     - Two sequencers, the original and the mutant, give the same ports from
       the same free inputs, except that in the cycle after ``config_first``
       the mutant gives a channel command for channel 0 where the original
       gives none.
     - ABC ``scorr``, ``pdr``
     - 6
   * - ``idle``
     - The sequencer, both row ports, the four partitions and the combine,
       wired as in the top with every input and the core reset free, have
       every lane empty and no pixel command starting when the extra command
       would reach the partitions (three cycles after ``config_first``).
       From then until partition 0 takes a command for channel 0, no pixel
       command starts in partition 0.
     - k-induction, yices
     - 8
   * - ``partition``
     - Two partitions, one fed with the original's commands and one with the
       mutant's, have equal ports once the second one's lane outputs are
       joined to the first one's. Their lane inputs differ only in one more
       write of channel 0 in lane 0 of partition 0, in a cycle without a
       pixel command, and in fields whose strobe is low.
     - k-induction, yices
     - 2
   * - ``lane``
     - Two original lanes with such inputs give the same ports in every
       cycle, under the conditions that the ``idle`` task proves. This task
       also covers every lane that gets no extra write, which the
       ``partition`` task joins.
     - k-induction, yices
     - 13

The ``idle`` task rests on a count. The pixel commands issued in the region
(the sequencer's ``pixel`` and ``speed``) equal those returned
(``returned``) plus those in flight, counted in the sequencer's command
register, the row port, the partition's command register, the lane (the
issuing pixel, each stage that holds channel 7, and ``sum_valid``),
``psum_valid``, the row port's three valid stages and the combine's input
stage. The eight channels of a pixel hold consecutive stages, and in
``COMPUTE`` each command in flight sits at a fixed phase of the sequencer's
``timer``, so pixel commands stay eight cycles apart. Every lane, partition
and row port is shown to run in step with lane 0 of partition 0. The count is
0 in ``IDLE`` and ``LOAD``, so every lane is then empty.
Three further invariants tie the channel commands in the sequencer, the row
port and the partition to the sequencer's ``channel`` count.

The ``idle`` and ``partition`` tasks keep only the logic that their
assertions read, so the data paths drop out without a cut. The
``partition`` task cuts the first partition's lane outputs free, which the
``lane`` task justifies. The ``lane`` task is ``lane_miter.sv`` with
``CHANNEL_SEND`` and uses the same cut multiplying and root stages and the
same shared SRAM read data as ``lane_depth_take``. The row port's command
registers only delay the stream by one cycle, and the tasks take that from
the RTL without a proof.

The planted mutant ``formal/seq_channel_send_planted.mutant`` sets
``config_busy`` to 1 in ``channel_send``, so a channel command goes out in
every cycle but ``config_first`` and takes the place of every pixel command.
``make formal`` runs it through the ``sequencer`` task, which fails at step 1
on ``cmd_valid``. With the ``idle`` assumption of the lane task left out, the
``lane`` task failed at step 3, and with a sequencer that leaves ``DRAIN``
without waiting for ``returned``, the ``idle`` task's induction failed on the
count. These two checks were run by hand and are not part of ``make formal``.

``make formal`` on main ran its 16 tasks and three planted mutants in 210 s,
and every task ended PASS. The new tasks and their
planted mutant took 34 s of it.

Partition survivors 1 and 14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants change the partition's sums between ``psum_valid`` cycles, and
the interface requires the sums of both lanes to hold from one ``psum_valid``
cycle to the next. They are therefore not redundant at the partition's
ports, and the partition's own bench, which checks the sums in every cycle,
catches both. Each mutant was built by hand in a copy of ``rtl/`` under
``build/formal18``, with line 182 of ``sos_part.sv`` edited. For survivor 1 a
clear of ``psum_s1[14]`` stands ahead of the load. For survivor 14 the load
condition is 1, because that condition is the only reader of lane 1's
``sum_valid`` once assertions are left out, as the mutant check leaves them.
Both copies and the original ran every run of ``tb/run_bench.sh`` with
``BENCH_RTL`` set to the copy.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - RTL
     - top's bench, 12 runs
     - partition's bench, 2 runs
     - first failure (``+seed=1``)
   * - original
     - pass
     - pass
     -
   * - survivor 1
     - pass
     - both fail
     - 22,741.75 ns, sums changed outside ``psum_valid``
   * - survivor 14
     - pass
     - both fail
     - 22,469.75 ns, sums changed outside ``psum_valid``

The sign-off configuration runs the partition's bench as its extra bench,
which counts in CI but not in a release run, so a release draw tests the
partition's mutants with the top's bench alone. The top reads the sums only
through the row ports and the combine, which use them only with
``psum_valid``, and none of the top's twelve runs showed either mutant. Both
will stay survivors of a release draw that picks them, because the command
does not read the proofs.

Both are redundant at the block's ports, which the proofs ``part_sum_hold``
(survivor 1) and ``lane_sum_valid`` (survivor 14) show. The ``row`` task of
``part_sum_hold`` serves both.

.. list-table::
   :header-rows: 1
   :widths: 14 62 16 8

   * - task
     - shows
     - engine
     - seconds
   * - ``part_sum_hold`` ``partition``
     - An original partition and the mutant, from the same inputs, give the
       same ``psum_valid`` and ``scan_out`` in every cycle, and the same six
       sums in every cycle in which ``psum_valid`` is high.
     - ABC ``scorr``, ``pdr``
     - 3
   * - ``lane_sum_valid`` ``lane``
     - The mutant lane gives the original's three sums in every cycle from
       the same inputs.
     - ABC ``scorr``, ``pdr``
     - 20
   * - ``lane_sum_valid`` ``partition``
     - As the ``partition`` task of ``part_sum_hold``, with the mutant lane
       as lane 1 of the second partition.
     - ABC ``scorr``, ``pdr``
     - 4
   * - ``part_sum_hold`` ``row``
     - Two copies of both row ports and the combine give the same ports when
       each partition's sums agree between the copies wherever that
       partition's ``psum_valid`` is high, and are free elsewhere. The score
       maps' write data may differ only while ``map_write`` is low, and
       ``clamp_count`` only while ``clamp_valid`` is low.
     - k-induction, yices
     - 26

The ``row`` task takes the sums of all four partitions in the form that each
``partition`` task proves, so it holds with the mutant in partition 0 alone,
where the bench places the partition's design (``dut.u_part0``), as well as
in all four. In the top the partitions drive only the row ports and
``scan_out``. Of the combine's ports that may differ, the score maps take
write data only with ``map_write``, and the register port takes
``clamp_count`` only with ``clamp_valid``, which the task ``regs`` of
``lane_last_channel`` proves. The sequencer reads only ``tag_pop`` and
``busy``, which agree in every cycle, so both versions of the top give their
partitions the same loads and commands, and the ``partition`` tasks apply in
every cycle.

Each ``partition`` task cuts the original's lane sums free and gives the
mutant's lanes the same sums. Both copies take their lane inputs from the
partitions' input registers, which the tasks compare. For survivor 1 the
lanes of both copies are the original, so the mutant's lanes also get the
original's ``sum_valid``. For survivor 14 the mutant's lane 1 keeps its own
``sum_valid``, and the ``lane`` task shows that its sums are the original's,
with the read data of its macros joined to the original's as in the other
lane tasks. The lane control is kept, because the load of ``psum_s1`` in the
cycle before ``psum_valid`` needs lane 1's ``sum_valid`` to rise with lane
0's. The ``row`` task takes the core reset as a free input instead of from
the synchronizer, and cuts the second combine's square products free, tied
to the first one's where the magnitude was equal at the loading edge, as in
``lane_last_channel``. Auxiliary assertions compare the row and combine
registers in the cycles where their stage holds sums.

The planted mutant ``formal/part_sum_hold_planted.mutant`` clears
``psum_s1[14]`` in the loaded sum itself, so the top takes a wrong sum with
``psum_valid``. ``make formal`` runs it through the ``partition`` task, which
fails at step 65, the first ``psum_valid`` cycle from a start of zeros (two
steps to a clock cycle). By hand, the ``row`` task with the same change in
partition 0's sums while ``psum_valid`` is high, without its auxiliary
assertions and as a bounded run, failed at step 17 on ``num_write`` while
``map_write`` was high, so the change reaches the score maps. A stricter
``partition`` task that compares ``psum_s1`` in every cycle fails for the
survivor at step 67, so the proof rests on ``psum_valid``.

Line 454 of ``sos_lane.sv`` is the ``always_ff`` of ``sum_valid``, where the
command reports the register. ``formal/lane_sum_valid.mutant`` therefore
renames the register and drives the lane's ``sum_valid`` with 1, which the
partition reads in reset as well. Read instead as a reset value of 1, the
mutant also passes the ``partition`` task (by hand). The planted mutant
``formal/lane_sum_valid_planted.mutant`` holds lane 1's ``sum_valid`` at 0,
so its sums never load, and ``make formal`` runs it through the
``partition`` task, which fails at step 65. The stricter task fails for
survivor 14 at step 5, and the ``lane`` task fails at step 21 (by hand) for a
lane that adds into its sums in every cycle.

``make formal`` on main ran its 20 tasks and five planted mutants in 298 s,
and every task ended PASS. The six new runs took 63 s of it. The tasks are
joined by the argument above and not checked as one model of the top. Like
the other proofs they start from zeros and hold the partitions in functional
mode (``scan_en`` and ``test_mode`` at 0). The row ports and the combine have
no scan inputs.

Release 1.3
-----------

Release 1.3 changes no RTL, and its release run (commit 1e20822) drew
release 1.2's draw again: survivors 8, 16, 93 and 94 of the top and 1, 9,
14 and 92 of the partition, each in the table of release 1.2 above and each
proved by its task of ``make formal``, which passed in CI of 1e20822
(``runs/ci.rst``). The partition caught 27 of 30 and 19 of 20, the top 28 of
30 and 17 of 20, against bars of 85% and 70%.

Register reset load
-------------------

Since 0e0225a the gated programmed registers of ``u_regs`` also load their
reset values through their D inputs while ``reset_load`` is high, and
``reset_load`` opens their gates. The sign-off run so141 drew one new
survivor from that change.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - survivor
     - mutant
     - fate
   * - so141, top survivor 29
     - ``sos_regs.sv:387``, ``u_regs.g_scale[9].value`` never reset
     - proved by ``regs_scale_reset`` in two tasks (below)

``reset_load`` is set by the first clock edge of a core reset and opens the
gate for the second, which loads the reset value into the mutant's register.
The synchronized core reset always spans two edges, so both designs hold
SCALE[9]'s reset value when it is released. Inside the reset the register
port performs no access, because ``core_state`` and ``request_seen`` are
reset, and the sequencer copies SCALE into ``scale_work`` only with
``config_first``, which the same reset clears.

.. list-table::
   :header-rows: 1
   :widths: 14 62 16 8

   * - task
     - shows
     - engine
     - seconds
   * - ``survivor``
     - The original ``sos_regs`` and the mutant, from the same free inputs
       and with the core reset coming through ``sos_reset_sync`` as in the
       top, give the same ports in every cycle, except SCALE[9], which is
       the same whenever the synchronized core reset is high.
     - ABC ``scorr``, ``pdr``
     - 18
   * - ``sequencer``
     - The same pair, each copy wired to its own sequencer as in the top,
       gives the same sequencer ports, ``scale_work``, ``cfg_ack``,
       ``cfg_rdata`` and score map requests in every cycle.
     - ABC ``scorr``, ``pdr``
     - 46

The planted mutant ``formal/regs_scale_reset_planted.mutant`` also removes
the reset value that ``reset_load`` loads, so SCALE[9] takes the held write
data in a core reset. ``make formal`` runs it through the ``survivor`` task,
which fails at step 8 on SCALE[9], at the clock edge that releases the
reset. By hand, the ``sequencer`` task fails for it at step 22 on
``scale_work``, and a stricter ``survivor`` task that compares SCALE[9] in
every cycle fails for survivor 29 at step 0, inside the reset. The proof
therefore rests on the reset.

Both tasks read their mutants from the ``sources`` folder beside their work
folder, so that a build folder given to make reaches them. The older proofs
name ``build/mutants/formal/sources`` in their file lists and read that folder
whatever build folder make is given, and in this run those copies were the
same as the new ones byte for byte. ``make formal`` with its own build folder
ran 22 tasks and six planted mutants in 311 s, and every task ended PASS. The
times above are sby's elapsed time in that run.
