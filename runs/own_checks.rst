Own checks and continuous integration
=====================================

The project's own checks were first run on the placed design of both levels
and on the routed partition (commits 691758e and 86efe10, two threads), and
then on the first routed top, which had been built on an earlier view of the
partition, together with the partition as routed at that time (commit
1807ac3). No sign-off
run of the top existed yet, so flat timing and the clock tree read the flow's
own parasitics of both levels, one file for both corners, in place of the
sign-off runs' corner files. Those figures are estimates. The tools' own lines
of these runs are kept in ``tools/logs/own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - check (make target)
     - input
     - result
   * - scan shift (``check-scan``)
     - placed netlists and DEF of both levels
     - pass: 24 chains, 17,053 flops. Chains 0 to 15 pass through the
       partitions (761 and 762 flops), 16 to 22 are the core chains of the top
       (685 and 686), chain 23 is the ``reg_clk`` chain (73). Each chain gave
       back its own pattern after its length, 97 to 786 bits compared, none
       wrong or unknown.
   * - scan shift
     - netlists and DEF of both levels after the clock tree, hold buffers on
       the chains
     - pass, the same chains and lengths
   * - scan shift
     - routed partition alone (``--top sos_part``)
     - pass: 4 chains, 3,045 flops
   * - control outputs after reset (``check-reset``)
     - placed netlists of both levels
     - pass: ``desc_ready``, ``load_ready``, ``res_valid`` and ``cfg_ack``
       known in all 316 judged core cycles, from the fourth cycle of reset on,
       and 1, 0, 0, 0 at the end
   * - read latency (``check-latency``)
     - placed and routed netlists of the partition, and the netlist that the
       partition's sign-off run wrote
     - pass: in both lanes the bank address reaches ``sample_q`` after 5
       register stages, through the two macros (with ``select_high_q``),
       ``read_data``, ``pair_low_q`` and ``pair_step_q``, ``ramp_base_q`` and
       ``ramp_q``
   * - utilization (``part-check``)
     - placed partition
     - pass: 53.03%
   * - after global placement (``check-global-place``)
     - partition database after global placement, with the flow's constraints
     - pass
   * - equivalence (``equiv-part``)
     - netlist written from the same database
     - equal to the RTL, in 10 s
   * - scan shift
     - routed netlists and DEF of both levels
     - pass: the same 24 chains and 17,053 flops, in 21 s
   * - control outputs after reset
     - routed netlists of both levels
     - pass, as on the placed ones
   * - clock tree, by hand with the flow's parasitics
     - routed netlists of both levels
     - pass: 16,998 sinks of ``clk``, insertion 3.038 ns (a ``u_part3`` flop),
       skew 0.543 ns from the earliest SRAM of ``u_part0`` (2.495 ns). The
       SRAMs lead their partition's flops by about 0.3 ns. ``reg_clk`` 0.595 ns
       and 0.010 ns.
   * - flat timing, by hand with the flow's parasitics
     - routed netlists of both levels
     - fail: ``func`` slow setup -0.045 ns (total -0.120 ns) at
       ``u_combine.den_read[58]`` and its neighbours, ``func`` and ``shift``
       fast hold -0.014 ns at ``u_row_hi.data_in[109]``, ``shift`` slow
       passes
   * - flat timing, clock tree (``check-flat-timing``, ``check-clock``)
     - the sign-off runs' outputs, which do not exist yet
     - fail: cannot run, each missing file named

Flow faults after global placement
----------------------------------

The flow has to stop on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro and an unconnected supply. The partition's flow of
commit 2105832 was run through global placement four times, each time with one
planted fault, and reached global placement every time with exit 0. Reading
the constraints only warns of an unmatched port and of unconstrained outputs,
the grid stage only warns of a supply pin on no net, and global placement
places around two overlapping macros without a message. The floorplan's own
grid check passed in the supply case, because it judges shapes and a pin that
is on no net has none of that net.

``scripts/check_global_place.tcl`` therefore runs after global placement in
CI. It reads the flow's constraints and fails on any warning while reading
them and on any unconstrained endpoint, fails on a supply pin that is on no
supply net, and then, with the standard cells taken out of its session's copy,
runs the grid connectivity check and the legality check on the macros. It
failed on each of the four databases that the planted flow runs wrote, for the
fault planted there. In CI it runs on the real database and on the four faults
planted into it (``check-global-place-planted``).

.. list-table::
   :header-rows: 1

   * - planted fault (``tests/cases/``)
     - flow through global placement
     - check after global placement
   * - ``gp_unmatched.sdc``, a delay on a port that does not exist
     - passes, one warning
     - ``sdc: 1 warnings while reading``
   * - ``gp_no_output_delay.sdc``, no output delay
     - passes, warns of 115 unconstrained endpoints
     - ``endpoints: 119 unconstrained endpoints``
   * - ``gp_macro_overlap.tcl``, lane 0's lower macro on its upper one
     - passes
     - ``macros: check_placement failed``
   * - ``gp_open_supply.tcl``, ``VDDARRAY!`` of one macro on no net
     - passes, one warning
     - ``supply: 1 supply pins on no supply net``

Equivalence
-----------

The netlist written from the partition's database after scan insertion and
global placement was proved equal to the RTL with the synthesis stages as
hints, ``scan_en`` held at 0 and the scan outputs taken off both designs. With
``test_mode`` free the proof gave no answer after 7.5 minutes: the reset that
``sos_reset_sync`` selects by ``test_mode`` may pulse in gates where the
reference's multiplexer cannot. With ``test_mode`` also held at 0 it passed in
10 s, so the functional mode is proved and the test-mode reset path is left to
the scan shift simulation. A netlist whose ``u_lane0.sample_q[0]`` and
``sample_q[1]`` take each other's data was found unequal in 40 s, with those
two flops named (``equiv-part-planted``).

Planted inputs of the other checks
----------------------------------

Each of the following must fail, and ``checks-planted`` runs them in CI.

.. list-table::
   :header-rows: 1

   * - check
     - planted input (``tests/cases/``)
     - result
   * - read latency
     - ``read_latency_extra_stage.v``, one register more between the bank's
       read data and the pair select in lane 1
     - fail: lane 1 reaches its sample after 6 stages
   * - scan shift
     - ``scan_open_enable.v`` and ``.def``, two chains of four flops, one flop
       with its scan enable tied low
     - fail: chain 1 gave 54 wrong bits of 97
   * - control outputs after reset
     - ``reset_x_unreset_valid.v``, ``res_valid`` from a flop whose reset pin
       is tied high
     - fail: ``res_valid`` unknown in all 316 cycles
   * - flat timing, clock tree
     - none in CI
     - seen to fail on a scratch routing of the top's earlier clock-tree
       database with the routed partition: flat skew 1.652 ns against 0.7 ns,
       setup -0.817 ns and hold -0.985 ns at the slow corner

Duration of CI
--------------

CI was run from an empty build folder in a clone of commit 86efe10 with two
threads for every step. All steps but the mutants took 243 s: the partition's
testbench 63 s, synthesis of both levels, the partition's flow through
detailed placement, the checks after global placement, the equivalence proof
and its planted case (about 50 s together), the planted checks, and the early
sign-off runs (26 s and 24 s). The top's run with mutants took 1,482 s, of which
the testbench was 126 s, and passed with nine survivors noted. The two were
timed apart. Since the mutants now run beside the other steps, they set the
duration of CI, about 25 minutes at two threads. CI runs the sign-off command
with four threads (``SIGNOFF_THREADS``), which should bring it near 15
minutes, but that was not measured.

Sign-off
--------

``make signoff`` was run in a clone of commit 86efe10. Its build step took the
partition through routing, the finished layout and its views in 204 s, and
stopped at the top, whose routing targets were not in the repository yet, so
nothing after it was judged and the last line read ``make signoff: FAIL (1
failed)``. The partition's whole sign-off run (``make signoff-part``) was then
started in the same clone. It wrote the netlist and the corner parasitics that
flat timing reads (``layout/final.v``, ``parasitics/slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef``), and the clock tree script read them with the
scratch top above. The run was stopped after an hour, once another sign-off
run of the partition had started in the main build folder, so its verdict is
not recorded here. Of its checks 24 had passed by then, DRC, gate-level
simulation and mutants among those still running, and none had failed.

Not done
--------

Flat timing and the flat clock tree have not been judged with the sign-off
runs' corner parasitics, nor on a top built on the final partition's views.
