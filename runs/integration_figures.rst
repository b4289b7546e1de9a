Integration figures
===================

The figures of the integration notes were measured on the routed databases
of both levels as built from commit 2c14e4a, in a copy of that build, with
the scripts of commit ecc80dd and the new ``make power-corners``. They are
measured again on the release layout. No layout was rebuilt.

Sign-off outputs
----------------

The flat checks read the netlists and parasitics that the sign-off command
writes. A run of the parasitics check writes ``layout/final.v`` and the
parasitics of all three corners. A run of the power check empties the folder
like any run and leaves only the typical corner's parasitics, so the power
figures come from runs of both checks together. The runs, in order::

    signoff run signoff/sos_part.toml --only parasitics -j 4
    signoff run signoff/sos_top.toml --only parasitics -j 4
    make check-clock
    signoff run signoff/sos_part.toml --only power -j 4 --out build/signoff/sos_part
    signoff run signoff/sos_top.toml --only parasitics,power -j 4 --out build/signoff/sos_top
    signoff run signoff/sos_part.toml --only parasitics,power -j 4 --out build/signoff/sos_part
    make power-corners
    make check-clock

The top's power reads the partition's report, so the partition's power ran
first. The power runs gave ``power_mw=32.79`` for the partition, as in the
whole sign-off run clean-2, and ``power_mw=23.002`` for the top, which a
partial run counts without its partitions.

Clock insertion
---------------

Both runs of ``make check-clock`` gave the same lines::

    clock_tree clk: 16998 sinks, insertion 2.967 ns, skew 0.546 ns
    clock_tree reg_clk: 75 sinks, insertion 0.722 ns, skew 0.018 ns
    clock_tree clk: 16998 sinks, insertion 1.314 ns, skew 0.268 ns
    clock_tree reg_clk: 75 sinks, insertion 0.317 ns, skew 0.023 ns

The earliest ``clk`` sink is ``u_num_map.u_macro/A_CLK`` at 2.421 ns (slow)
and 1.046 ns (fast). To see what the top's timing model carries, the hand-off
extraction, abstract and timing model of the top were written into a separate
folder by the hand-off script's own steps, with the make rules' commands. At
the slow corner the model's ``clk`` pin gives ``max_clock_tree_path`` from
2.836 ns at a sharp edge to 2.928 ns at 0.174 ns, and ``min_clock_tree_path``
from 2.329 to 2.421 ns. These lie at the top's own sinks, whose latest flop is
at 2.866 ns flat and earliest score map at 2.421 ns, and leave out the
partitions' flops, whose latest is at 2.967 ns. At the fast corner the arcs
give 0.984 to 1.194 ns at a sharp edge.

Power at three corners
----------------------

``make power-corners`` reads each level's activity from the power check
(``activity/activity.tcl``), its final netlist and each corner's parasitics::

    power_corners sos_part: activity on 80865 of 80865 pins and ports (100.0%)
    power_corners sos_part slow: total 23.26 mW (internal 16.14, switching 7.08, leakage 0.0317)
    power_corners sos_part typ: total 28.26 mW (internal 19.59, switching 8.67, leakage 0.0064)
    power_corners sos_part fast: total 34.90 mW (internal 24.43, switching 10.46, leakage 0.0144)
    power_corners sos_top: activity on 81469 of 81469 pins and ports (100.0%)
    power_corners sos_top slow: total 14.29 mW (internal 9.78, switching 4.47, leakage 0.0362)
    power_corners sos_top typ: total 17.59 mW (internal 12.24, switching 5.34, leakage 0.0075)
    power_corners sos_top fast: total 21.51 mW (internal 15.20, switching 6.29, leakage 0.0163)
    power_corners block slow: total 107.33 mW (top 14.29, 4 x sos_part 23.26)
    power_corners block typ: total 130.63 mW (top 17.59, 4 x sos_part 28.26)
    power_corners block fast: total 161.12 mW (top 21.51, 4 x sos_part 34.90)
    power_corners: PASS (both levels and the block at slow typ fast)

At the typical corner the partition reads 28.26 mW against the sign-off
check's 32.79 mW. By group, the sequential cells give 9.81 mW here and 14.29
mW in the timer that the sign-off check runs, on the same netlist, parasitics
and activity. Combinational cells with clock buffers (10.71 and 10.60 mW) and
the SRAMs (7.74 and 7.66 mW) agree. Per instance the scan flop
``cmd_data_q[0]`` gives 2.52 uW here and 4.92 uW in the sign-off table
``power/instances.tsv``, with equal activity on all six of its pins. The clock
pin of ``sg13g2_sdfrbpq_1`` has seven internal power tables with a condition,
of which ``!D & RESET_B & !SCE & !Q`` holds for 97% of this flop's cycles, and
one without a condition whose values repeat them (0.0105 pJ a rise at a 0.1 ns
edge). At 2.35e8 clock edges a second one table gives 2.47 uW and two give
4.94 uW, so the sign-off check counts the table without a condition on top of
the others. The figures here are taken as the estimate, and the sign-off
figure as an upper bound.

The planted input ``tests/cases/power_activity_sparse.tcl`` holds seven
port activities of the partition. With it the check fails, as it must::

    make power-corners POWER_ACTIVITY_sos_part=tests/cases/power_activity_sparse.tcl
    power_corners sos_part: activity on 7 of 80865 pins and ports (0.0%)
    power_corners sos_part: the activity covers under 95% of the pins
    power_corners sos_part: FAIL
    power_corners sos_top: build/own_checks/power/sos_part.txt is missing
    power_corners sos_top: FAIL (cannot run)
    power_corners: FAIL

Run after the partition's power check alone, before the combined runs, the
check stopped on the missing slow and fast parasitics of the partition.

Metal density
-------------

The kit's density deck ran on the top's merged GDS with four threads::

    run_drc.py --path=6_final.gds --topcell=sos_top --density_only --density_thr=4

It reported the global rules AFil.g and M1.j to M5.j below their 35%
minimum, with Activ at 28.212%, Metal1 at 23.692%, Metal2 at 14.541%,
Metal3 at 16.743%, Metal4 at 20.782% and Metal5 at 15.104%, and GatPoly
above its minimum. It then spent 28 minutes on the windowed Metal1 rule
(M1Fil.h), had reported 26 windows between 19.9% and 24.9% by then, and was
stopped by its 30-minute time-out before the other windowed rules and the
TopMetal1 rules. A short KLayout script, not kept, summed each layer's
merged area in 400 um tiles and formed the 800 um windows from them (40
windows inside the die, the strips along the north and east edges left
out). Its global figures equal the deck's to the first decimal, its lowest
Metal1 window is the deck's 19.9%, and it gives the window ranges and the
TopMetal1 figure (16.2%) in the integration notes.

Other figures
-------------

``make check-scan`` on the final netlists gave 24 chains and 17,055 flops:
761, 761, 761 and 762 in each partition, 685 or 686 in the seven core chains
of the top and 75 in the ``reg_clk`` chain.

``scripts/check_pin_antennas.tcl``, run on the partition's view and on the
top's abstract as written above, each against its level's final database
(``CHECK_LAYOUT``, ``CHECK_LEF`` and ``CHECK_CONFIG``)::

    PASS pin_antennas: sos_part.lef: 291 signal pins, 0 of them unread inputs without antenna areas, areas as in 6_final.odb
    PASS pin_antennas: sos_top.lef: 495 signal pins, 27 of them unread inputs without antenna areas, areas as in 6_final.odb

A short four-state simulation of ``sos_top`` on its own, not kept, released
``rst_n`` 1 ns after a rising edge of ``clk`` and saw ``desc_ready`` high
after the seventh rising edge.

Not checked
-----------

No chip fill was tried on the block, and the kit's windowed density rules did
not finish. Dynamic supply noise was not analysed. No scan pattern was
generated and no capture cycle was simulated.