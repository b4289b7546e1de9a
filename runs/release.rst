Release run of 1.0
==================

Release 1.0 is commit 2b00f58. The release run took a fresh
clone of it beside the locked limits, with an empty build folder and an empty
``HOME`` (``env -i`` with the path and the kit's variables), and ran ``make
signoff`` and then ``make handoff`` once, on 2026-12-20 from 13:02 to 14:14.
CI ran in another fresh clone of the same commit during the first twelve
minutes (``ci.rst``).

Sign-off
--------

``make signoff`` took 68 minutes. Both levels passed and every own check
passed::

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
    cell_account sos_part: placed cells, fillers apart      23266     382052.8
    cell_account sos_top: placed cells, fillers apart       23060     497305.3
    make signoff: PASS (both levels signed off, every own check passed)

The synthesized netlists and the routed DEF of both levels are equal, byte
for byte, to those of the whole sign-off run clean-4 (13a123a), since no
file that the flow reads changed between the two commits, and every figure
of the sign-off command (but the RTL simulation's wall-clock time) and of the
own checks came out the same. The
figures in the README's table are those of clean-4 and of this run alike.
The sign-off command's top DRC ran the main rules; the extra rules ran once
on the top of 49c4c95 (``drc_full.rst``), and the partition ran them here.

Hand-off
--------

``make handoff`` took 3.8 minutes and wrote the 22 files of the manifest,
with no withdrawn SRAM shape in the hand-off folder, both abstracts' antenna
data read back, and the models within their bounds of the layout on the
sign-off parasitics::

    check_withdrawn: 11 files, 0 findings, 0 problems
    check_withdrawn: PASS
    PASS pin_antennas: sos_top.lef: 495 signal pins, 27 of them unread inputs without antenna areas
    handoff: PASS (22 files)
    model_timing: PASS (40 pairs within +20 and -50 ps)

The model's largest optimism was +18.5 ps (the partition's ``part_id`` hold
at the slow corner) and its largest pessimism -43.8 ps (the block's ``load``
setup at the slow corner, from the model's lumped pin capacitance). The
whole table is in ``build/model_timing/figures.rst`` of the run, and that of
the layout before 13a123a in ``timing_models.rst``.

Open at release
---------------

Nothing fails. The points that stay open or weak are listed in the README
("Open and weak points"): two unanswered mutants, the flow's via resistance
and the partition views that come from it, 150 tracks of global-route
overflow in the central channel, the sign-off power figure's scan-flop clock
energy, the models' worst-path-only comparison, and the block's lack of fill.
