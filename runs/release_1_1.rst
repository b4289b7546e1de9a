Release run of 1.1
==================

Release 1.1 is commit 114e456. The release run took a fresh clone of it
beside the locked limits, with an empty build folder and an empty ``HOME``
(``env -i`` with the path and the kit's variables), and ran ``make signoff``
and then ``make handoff`` once, on 2026-12-20 from 19:37 to 20:42. CI ran
in another fresh clone of the same commit (``ci.rst``).

Two earlier starts were stopped and restarted from a new clone, each at its
first failure, and the causes were mended in their own commits: at f2dba42
the top's sign-off found no 1.1 testbench in the build (``make signoff`` now
builds ``eco-tb``), and a sign-off of the ECO'd top with ``--record`` showed
that ``runs/signoff.csv`` had no row for ``sos_top_eco``, which the record
check of a whole run needs (written on that build, commit 114e456). In the
same interval ``make handoff`` was made to leave signed-off GDS files alone
(8608f1d, ``release_bars.rst``).

Sign-off
--------

``make signoff`` took 61.5 minutes. Both levels passed with the release bars,
and every own check passed on the ECO'd block::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top_eco: 32 passed; not applicable: rebuilt, faults
    FLOORPLAN PASS (5 checks on sos_top)
    top-final-check-planted: PASS (the gate in the central channel is caught)
    read_latency: PASS (5 register stages from the bank address to the interpolated sample in 2 lanes)
    scan_shift: PASS (24 chains, 17104 flops, each shifted its own pattern through)
    reset_x: PASS (desc_ready, load_ready, res_valid, cfg_ack known from the fourth cycle of reset on)
    flat_timing func slow: setup 0.039 ns (total 0.000), hold 0.302 ns (total 0.000)
    flat_timing func fast: setup 2.685 ns (total 0.000), hold 0.078 ns (total 0.000)
    flat_timing shift slow: setup 0.106 ns (total 0.000), hold 0.302 ns (total 0.000)
    flat_timing shift fast: setup 5.117 ns (total 0.000), hold 0.078 ns (total 0.000)
    clock_tree clk: 17047 sinks, insertion 3.002 ns, skew 0.558 ns        (slow)
    clock_tree clk: 17047 sinks, insertion 1.362 ns, skew 0.286 ns        (fast)
    cell_account sos_part: placed cells, fillers apart      23266     382052.8
    cell_account sos_top: placed cells, fillers apart       23296     502407.4
    make signoff: PASS (release 1.1, sos_part and sos_top_eco signed off, every own check passed)

The top's sign-off covered the frozen check against release 1.0's routed
top (236 cells added, none removed, resized or moved, 666 nets routed again,
within every goal), equivalence with the resynthesized patched RTL, the RTL
check, gate simulation (24 items), bench, coverage (99.7% of lines, 98.3% of
branches), mutants (27 of 30 and 16 of 20, each above its bar), crossings,
DRC with the kit's main rules (no marker), LVS, drop (0.091% on VDD,
0.067% on VSS) and the region rate (67,622 cycles).

The build rebuilt release 1.0's levels byte for byte: the routed DEF of the
1.0 top equals that of the 1.0 release run, and the ECO'd top's DEF equals
that of the ECO's run eco-14 (``eco_mask.rst``).

ECO
---

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - placed cells of the top
     - 23,060
     - 23,296
   * - cells added, removed, resized, moved
     -
     - 236, 0, 0, 0 (goals: at most 260, 0, 0, 0)
   * - nets routed again
     -
     - 666 (goal: at most 750)
   * - top setup, slow corner (sign-off)
     - +0.096 ns
     - +0.039 ns
   * - top hold, fast corner (sign-off)
     - +0.085 ns
     - +0.078 ns
   * - flat clock insertion and skew, slow corner
     - 2.966 ns, 0.523 ns
     - 3.002 ns, 0.558 ns
   * - scan flops, chains
     - 17,055, 24
     - 17,104, 24
   * - sign-off power, typical corner
     - 154.19 mW
     - 154.23 mW

Hand-off
--------

``make handoff`` took 3.1 minutes and wrote and checked the 22 files of
release 1.1, with the withdrawn-shape check on the hand-off folder, and held
the timing models to the layout::

    check_withdrawn: 11 files, 0 findings, 0 problems
    handoff: PASS (22 files)
    model_timing: PASS (40 pairs within +20 and -50 ps)

The worst pairs were +18.5 ps (the partition's ``part_id`` hold) and
-43.8 ps (the top's ``load`` setup), as in release 1.0; the top's pairs lay
between -43.8 and +1.7 ps. The hand-off merged no
GDS again: the top's ``sos_top.gds`` equals, byte for byte, the GDS that the
top's sign-off judged, and the partition's GDS kept its date from the build.

Not run
-------

The release leaves the kit's extra DRC rules out at both levels, since a
release of over 10,000 cells does. They ran once afterwards on this run's
ECO'd top, 862 rules with no marker (``drc_full.rst``), and the partition ran
them in its plain runs of release 1.0. Density was not checked.
