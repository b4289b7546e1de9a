Whole sign-off from a clean checkout
====================================

``make signoff`` was run in a fresh clone with an empty build folder, as the
release runs it. It synthesizes both levels, takes the partition and then the
top to GDS, runs the sign-off command whole on each level and then the
project's own checks.

First run, commit 26e6954
-------------------------

The run took 91 minutes with the Makefile's thread counts. The build passed, the
partition gave SIGNOFF PASS, every own check passed, and the top failed two
checks::

    SIGNOFF PASS sos_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    FAIL  gatesim      11 of 22 items passed, 1601 s
            fail final/test=workload: fails from seed1: %Error: sos_lane.sv:362: Assertion failed in sos_tb.dut.u_u_part1.u_lane0.read_latency: 'assert' failed.
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 9854, recorded as 9704 (within 0.02)
            fail wire_length_um: 3.3396e+06, recorded as 3.4503e+06 (within 6.9e+04)
    SIGNOFF FAIL sos_top (not signed off): 29 passed; failed: gatesim, record; not applicable: frozen, rebuilt, faults

Every run of the final netlist failed from the random start ``seed1`` and
passed from the other three starts, and the synthesized netlist passed from
all four. The first failure came on the first clock edge. In that start the
top's reset synchronizer began at 0, so the partition's reset input never
fell, and the partition's own synchronizer began at 1. The lanes then saw one
clock edge out of reset with random state, where the read-latency assertion
compared two random registers. The layout is not at fault: a reset that is
low from power-up holds every flop in silicon, and only the simulator needs
a falling edge to apply it. Commit 2886546 starts the read-latency check after
a reset has acted, and a gate-level rerun on the same layout then failed in
the same way on the command-spacing assertion. Commit d7cd58e guards it and
the lane-alignment assertion alike, and the rerun
(``signoff run signoff/sos_top.toml --only gatesim``) passed 22 of 22. Each
guarded assertion still fails on a wrong condition in the bench. Synthesis
leaves the guard out, so the netlists are unchanged.

The record check failed because the new register port and a new layout moved
two of the top's figures by more than 2% against ``runs/signoff.csv``, which
held the figures of the last whole run. Commit d54ce94 records the figures of
this build with ``--record`` over the checks that give them. The power figure
keeps the last whole run's value (154.4 mW against 154.2 mW here), because a
partial run has no partition power and gave 23.0 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-3 (77b2532)
     - clean-1 (26e6954)
   * - top setup slack, slow corner
     - +0.044 ns
     - +0.071 ns
   * - top hold slack, fast corner
     - +0.067 ns
     - +0.089 ns
   * - flat setup, func slow
     - +0.045 ns
     - +0.071 ns
   * - flat hold, func fast
     - +0.066 ns
     - +0.086 ns
   * - flat clock insertion, skew
     - 2.905 ns, 0.591 ns
     - 2.967 ns, 0.546 ns
   * - top placed cells, cell area
     - 23,734, 500,437 um2
     - 23,271, 499,590 um2
   * - top global route overflow (adjusted capacity)
     - 1,691 tracks
     - 1,617 tracks, none over the raw tracks

The partition's mutants left four survivors and the top's seven. Two of the
partition's changed only sums outside ``psum_valid``, which the interface left
undefined. Commit 050b93d defines those outputs as held, and commit 2c14e4a
checks it in the partition's bench, which then fails on both mutants applied
by hand. The other nine were each applied by hand and compared with the
design at every output port in every cycle of the top's runs (the
partition's for its own), and no difference showed. One of them, lane 0's
``last_channel`` stuck at 1, breaks the rule of one ``psum_valid`` a pixel
command. The partition's bench catches it, but the top's bench cannot, since
the row port combines the two partitions' valid bits and hides the extra
pulses. The others are redundant at their ports: a field that is reloaded
before use, an early ``ready`` that nothing reads until the load ends, and a
one-cycle gap that no load can reach. One of them (``sos_cf``'s step clear) was
proved redundant by induction with sby. The others are shown only by reading
the RTL and by the comparisons.

Second run, commit 2c14e4a
--------------------------

The run took 93 minutes, beside a CI run for its first quarter hour. The
synthesized netlists of both levels and the top's routed DEF came out equal,
byte for byte, to those of the first run, since only assertions and tests had
changed, so the figures are the same. Both levels passed and every own check
passed::

    SIGNOFF PASS sos_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  gatesim      22 of 22 items passed, 1865 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat_timing func slow: setup 0.071 ns (total 0.000), hold 0.303 ns (total 0.000)
    flat_timing func fast: setup 2.765 ns (total 0.000), hold 0.086 ns (total 0.000)
    flat_timing shift slow: setup 0.156 ns (total 0.000), hold 0.310 ns (total 0.000)
    clock_tree clk: 16998 sinks, insertion 2.967 ns, skew 0.546 ns
    clock_tree reg_clk: 75 sinks, insertion 0.722 ns, skew 0.018 ns
    reset_x: PASS (desc_ready, load_ready, res_valid, cfg_ack known from the fourth cycle of reset on)
    read_latency: PASS (5 register stages from the bank address to the interpolated sample in 2 lanes)
    make signoff: PASS (both levels signed off, every own check passed)

The partition's mutants left the two survivors that CI also left, and the
top's the seven of the first run, each with its reason above. ``make
handoff`` in the same clone then wrote and checked the 22 hand-off files,
among them the constraints with resolved reference pins, and ended
``handoff: PASS (22 files)``. The layout picture ``sos_top_routed.png`` is of
this run's top.

Third run, commit 49c4c95
-------------------------

The third run took the changes of the closure work: the central channel's
Metal2 reserve and the top routed without the partition diodes
(``congestion.rst``, ``antenna.rst``). The partition passed as before, and
the top's electrical check failed on one clock net::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  electrical   15 of 19 items passed, 347 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_0_clk_south/Y 347 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst clkbuf_leaf_0_clk_south/Y 319.2 fF (at most 300)

The net is the first net of the south band's tree below its tap. Its five
loads, the roots of the gated trees and a clock gate, lie from x = 1,268 to
2,991 um, so its wire alone passes the limit, and the flow had reported it
at 0.32 pF. Repair leaves clock nets as they are. The run was stopped there.
Commit 13a123a gives such a net's driver a twin beside it on the same input
in the top's ECO, which takes the loads west of the driver. Splitting the
loads at their middle with the twin at their centroid had been tried first on
six nets and raised the flat skew to 0.789 ns, so the twin stands beside its
driver and only nets over 0.27 pF in the flow's extraction are split; here
that is the one net.

Fourth run, commit 13a123a
--------------------------

The run took 75 minutes beside a DRC run of the top. Both levels passed, and
every own check passed but the new list of worst paths, whose partition
sessions read a netlist list with a trailing space. Commit 3d63b8e fixed it,
and the step passed when run again on the same build (``worst_paths.rst``)::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat_timing func slow: setup 0.096 ns (total 0.000), hold 0.303 ns (total 0.000)
    flat_timing func fast: setup 2.621 ns (total 0.000), hold 0.085 ns (total 0.000)
    flat_timing shift slow: setup 0.140 ns (total 0.000), hold 0.310 ns (total 0.000)
    flat_timing shift fast: setup 5.129 ns (total 0.000), hold 0.085 ns (total 0.000)
    clock_tree clk: 16998 sinks, insertion 2.966 ns, skew 0.523 ns        (slow)
    clock_tree clk: 16998 sinks, insertion 1.341 ns, skew 0.266 ns        (fast)
    scan_shift: PASS (24 chains, 17055 flops, each shifted its own pattern through)
    reset_x: PASS (desc_ready, load_ready, res_valid, cfg_ack known from the fourth cycle of reset on)
    read_latency: PASS (5 register stages from the bank address to the interpolated sample in 2 lanes)
    cell_account: PASS (every placed cell of both levels has a kind)
    worst-paths            FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - clean-2 (2c14e4a)
     - clean-4 (13a123a)
   * - top setup, slow corner
     - +0.071 ns
     - +0.096 ns
   * - top hold, fast corner
     - +0.089 ns
     - +0.085 ns
   * - flat setup, func slow; hold, func fast
     - +0.071 ns, +0.086 ns
     - +0.096 ns, +0.085 ns
   * - flat clock insertion, skew (slow)
     - 2.967 ns, 0.546 ns
     - 2.966 ns, 0.523 ns
   * - top placed cells, cell area
     - 23,271, 499,590 um2
     - 23,060, 497,305 um2
   * - top global route overflow (adjusted capacity)
     - 1,617 tracks
     - 150 tracks
   * - top antenna check
     - passes, partition pins without data
     - passes, partition pins with their antenna data
   * - top IR drop
     - 0.090%
     - 0.091%

The top's mutants left the same seven survivors (``mutants.rst``), and the
partition's the same two. The partition is unchanged.

Not checked
-----------

The DRC deck ran without the kit's extra rules (``[decks] extra_rules =
false``, as the command allows above 10,000 cells) and without density,
since the block carries no metal fill. Power and IR drop at the top take the
partitions from their Liberty only and are estimates. The top's global route
ends 1,617 tracks over the adjusted capacity of its layers, none over the raw
tracks, and detailed routing is clean.

The sign-off antenna check reads the technology LEF's rules, which the
partition's abstract leaves without antenna areas. A stricter copy of the
kit's antenna deck, which counts no diode that only a higher metal joins to a
gate, was therefore run by hand on the merged hand-off GDS of this run, with
the partitions and SRAMs in it (KLayout, 22 minutes). It reported no marker.
