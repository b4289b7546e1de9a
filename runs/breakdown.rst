Cell and power breakdown of the folded design
=============================================

The figures below are of release 1.1's function built anew, with no ECO: a
clone of main at c53b2f7 with that commit's RTL patch of release 1.1
(``eco/rtl.patch``) applied to ``rtl/``, synthesized and laid out by ``make
top-final`` with release 1.0's layout flow (3 min 39 s, exit 0). The run is
called breakdown-1 here. The patch leaves the partition's RTL as it was, and
the partition's cell count and power equal release 1.1's (23,266 cells, 32.79
mW). The folded top places 23,447 cells, against 23,296 in release 1.1's
ECO'd top, and its own logic draws 23.52 mW at sign-off, against 23.07 mW
(154.23 mW less four partitions of 32.79 mW).

Runs
----

Both sign-off power checks ran with four threads, one after the other::

    signoff run signoff/sos_part.toml --only power -j 4 --out build/breakdown/sos_part_power
    PASS  power        3 of 3 items passed, 273 s
    figures: power_mw=32.79

    signoff run build/breakdown/sos_top.toml --only power -j 4 --out build/breakdown/sos_top_power
    PASS  power        4 of 4 items passed, 188 s
            note: the power of sos_part is only what Liberty and power.macro_mw state, if anything, ...
    figures: power_mw=23.522

They took 274 s and 189 s. ``build/breakdown/sos_top.toml`` is a copy of
``signoff/sos_top.toml`` whose partition report is that of the first run. A
partial run does not count the partitions, as its note says, so the block's
figure is the top's own 23.52 mW plus four copies of the partition.

The account then read both runs' tables, activity and typical parasitics in
10 s. It ran from a checkout of c53b2f7 with the account scripts of commit
c05cbd9, and since ``scripts/account.mk`` is not yet included by the
Makefile, it was named on the command line. ``CLONE`` stands for the clone's
folder::

    make -f Makefile -f scripts/account.mk power-account BUILD=CLONE/build \
        ACCOUNT_OUT=CLONE/build/breakdown/account \
        ACCOUNT_RUN_sos_part=CLONE/build/breakdown/sos_part_power \
        ACCOUNT_RUN_sos_top=CLONE/build/breakdown/sos_top_power

Its first run stopped on a cell of no known kind in the top::

    cell_account sos_top: FAIL, 1 cells of no known kind, first {clk_maps_south_repeater7535_west (sg13g2_buf_16)}

The top's final repair gives a wide clock net a twin of its driver, named
after the driver with ``_west``, to take the loads west of it. The clock rule
of ``scripts/cell_account.tcl`` now takes that suffix, and the second run
passed. ``make cell-account`` would have failed on this build in the same
way.

The planted kind lists and power tables of ``tests/cases`` fail as they
must (``make -f Makefile -f scripts/account.mk power-account-planted``)::

    power_account: FAIL: tests/cases/power_account_no_kind.tsv:5: rebuffer3 (sg13g2_buf_2) has no known kind: spare
    power_account: FAIL: 1 instances of tests/cases/power_account_missing.tsv are not in tests/cases/power_account_kinds.tsv, first eco_buffer_1
    power_account: FAIL: tests/cases/power_account_unparsed.tsv:7: unparsed line: hold7    sg13g2_dlygate4sd3_1    5e-7    5e-7

Placed cells
------------

.. list-table::
   :header-rows: 1

   * - kind
     - ``sos_part``
     - area (um2)
     - ``sos_top``
     - area (um2)
   * - synthesized logic, flops and clock gates
     - 17,860
     - 334,503
     - 14,580
     - 406,475
   * - gates remapped by timing repair
     - 250
     - 2,428
     - 112
     - 1,081
   * - repair buffers: slew, capacitance, fanout, wire length
     - 1,208
     - 10,262
     - 2,195
     - 16,849
   * - repair buffers: timing
     - 1,004
     - 6,800
     - 2,417
     - 16,215
   * - port buffers
     - 253
     - 1,858
     - 398
     - 3,190
   * - clock tree
     - 646
     - 8,974
     - 1,103
     - 32,158
   * - hold cells
     - 611
     - 7,136
     - 1,552
     - 15,796
   * - antenna diodes
     - 174
     - 947
     - 162
     - 882
   * - tie cells
     - 1,260
     - 9,145
     - 928
     - 6,735
   * - placed cells
     - 23,266
     - 382,053
     - 23,447
     - 499,381

The block places 4 x 23,266 + 23,447 = 116,511 cells.

A unit is the first two instance names above a cell, such as
``u_lane0.u_bank``. A second-level unit with under 1% of its level's cells
(clock gates and synchronizers) is counted in its first-level unit. Only
registers, clock gates and macros keep the hierarchy in their names, so the
flat names (19,236 cells of the partition, 17,514 of the top) fall to the
level itself. Each cell is therefore also given the unit of the registers,
clock gates and macros that its fanout cone reaches (by load): the common
first name where the cone reaches several units of one lane, or shared.

.. list-table::
   :header-rows: 1

   * - ``sos_part`` unit
     - cells by name
     - cells by load
   * - ``sos_part`` itself
     - 19,236
     - 1,174
   * - ``u_lane0``
     - 1,213
     - 8,140
   * - ``u_lane0.u_bank``
     - 584
     - 1,150
   * - ``u_lane0.u_isqrt``
     - 221
     - 1,311
   * - ``u_lane1``
     - 1,210
     - 8,207
   * - ``u_lane1.u_bank``
     - 581
     - 1,246
   * - ``u_lane1.u_isqrt``
     - 219
     - 1,303
   * - ``u_reset_sync``
     - 2
     - 2
   * - shared
     -
     - 733

.. list-table::
   :header-rows: 1

   * - ``sos_top`` unit
     - cells by name
     - cells by load
   * - ``sos_top`` itself
     - 17,514
     - 358
   * - ``u_regs``
     - 1,661
     - 4,192
   * - ``u_combine``
     - 889
     - 3,504
   * - ``u_row_hi``
     - 876
     - 3,053
   * - ``u_row_lo``
     - 888
     - 2,705
   * - ``u_seq``
     - 786
     - 2,723
   * - ``u_cf``
     - 216
     - 1,422
   * - ``u_txgeo``
     - 201
     - 1,145
   * - ``u_num_map``, ``u_den_map``
     - 207, 207
     - 409, 397
   * - ``u_part0`` to ``u_part3`` (their input drivers)
     -
     - 164, 420, 151, 227
   * - ``u_reset_sync``
     - 2
     - 2
   * - shared
     -
     - 2,575

Power by group
--------------

Power is at the typical corner on the sustained workload. The sign-off
columns are the sign-off check's per-instance tables, and the layout tool's
are its own power report of the same netlist, parasitics and activity. The
sign-off groups add up to the check's own figures (clock 4.475, sequential
14.290, macro 7.738 and combinational 6.287 mW in the partition).

.. list-table::
   :header-rows: 1

   * - group (mW)
     - ``sos_part`` sign-off
     - layout tool
     - ``sos_top`` own, sign-off
     - layout tool
   * - clock tree (buffers, inverters, clock gates)
     - 4.475
     - 4.475
     - 7.347
     - 7.347
   * - flops
     - 14.290
     - 9.814
     - 14.106
     - 8.600
   * - SRAMs
     - 7.738
     - 7.738
     - 1.077
     - 1.077
   * - combinational logic
     - 5.116
     - 5.061
     - 0.291
     - 0.288
   * - repair buffers: slew, load, fanout
     - 0.503
     - 0.503
     - 0.280
     - 0.280
   * - repair buffers: timing
     - 0.613
     - 0.613
     - 0.350
     - 0.350
   * - port buffers
     - 0.013
     - 0.013
     - 0.009
     - 0.009
   * - hold cells
     - 0.042
     - 0.042
     - 0.062
     - 0.062
   * - ties and antenna diodes
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - partition pins
     -
     -
     - 0.000
     - 0.091
   * - level
     - 32.790
     - 28.259
     - 23.522
     - 18.104
   * - block (top and four partitions)
     -
     -
     - 154.682
     - 131.140

The layout tool puts 0.091 mW on the partition instances, for the switching
of the top's nets that the partitions drive. The sign-off table gives them
nothing.

Power by unit
-------------

.. list-table::
   :header-rows: 1

   * - ``sos_part`` unit (mW)
     - sign-off, by name
     - sign-off, by load
     - layout tool, by load
   * - ``sos_part`` itself
     - 12.011
     - 1.453
     - 0.962
   * - ``u_lane0``
     - 4.284
     - 7.530
     - 6.202
   * - ``u_lane0.u_bank``
     - 4.778
     - 5.092
     - 4.817
   * - ``u_lane0.u_isqrt``
     - 1.297
     - 1.733
     - 1.315
   * - ``u_lane1``
     - 4.321
     - 8.022
     - 6.699
   * - ``u_lane1.u_bank``
     - 4.786
     - 5.101
     - 4.826
   * - ``u_lane1.u_isqrt``
     - 1.302
     - 1.674
     - 1.259
   * - ``u_reset_sync``
     - 0.011
     - 0.011
     - 0.006
   * - shared
     -
     - 2.173
     - 2.173

.. list-table::
   :header-rows: 1

   * - ``sos_top`` unit (mW)
     - sign-off, by name
     - sign-off, by load
     - layout tool, by load
   * - ``sos_top`` itself
     - 8.182
     - 0.002
     - 0.002
   * - ``u_row_hi``
     - 3.561
     - 5.366
     - 4.045
   * - ``u_row_lo``
     - 3.511
     - 4.562
     - 3.229
   * - ``u_combine``
     - 3.648
     - 4.534
     - 3.129
   * - ``u_seq``
     - 1.268
     - 1.403
     - 0.901
   * - ``u_regs``
     - 0.694
     - 1.204
     - 0.943
   * - ``u_txgeo``
     - 0.822
     - 1.003
     - 0.662
   * - ``u_cf``
     - 0.749
     - 0.918
     - 0.578
   * - ``u_num_map``, ``u_den_map``
     - 0.539, 0.538
     - 0.606, 0.642
     - 0.606, 0.642
   * - ``u_reset_sync``
     - 0.010
     - 0.010
     - 0.005
   * - each partition, with its input drivers by load
     - 32.790
     - 32.812, 32.859, 32.805, 32.827
     - 28.312, 28.354, 28.287, 28.315
   * - shared
     -
     - 3.129
     - 3.129

Sign-off against the layout tool
--------------------------------

Almost all of the difference lies in the flops. They make 4.476 of the
partition's 4.531 mW, and 5.506 of the top's 5.418 mW, which the 0.091 mW on
the partition pins lowers. Over the block they make 23.41 of 23.54 mW. The
rest lies in multi-input gates, within 35 uW a master and of both signs.

The flops are ``sg13g2_sdfrbpq_1`` (3,021 in a partition) and
``sg13g2_sdfrbpq_2``. In the kit's typical Liberty, pin ``CLK`` has seven
``internal_power`` groups with a ``when`` and one without, whose rise values
repeat those of ``!D & RESET_B & !SCE & !Q`` and fall values those of
``D & RESET_B & !SCE & Q`` (0.0108 and 0.0110 pJ at 0.0186 ns). The seven
conditions leave out the functional states in which ``D`` differs from ``Q``,
where the clock edge changes the flop, and a reset with ``Q`` high.
``D``, ``SCD`` and ``SCE`` each have a group without a condition beside
conditioned ones, and ``Q`` has one related to ``CLK`` beside ``when SCE``
and ``when !SCE``.

The sign-off check's own power script was run again on its inputs, once with
the kit's Liberty and then with copies of it in which only these groups of the
flops were changed. The copies and the script that made them were not kept.

.. list-table::
   :header-rows: 1

   * - typical Liberty of the flops
     - ``sos_part`` flops (mW)
     - ``sos_part`` total (mW)
   * - as the kit ships it (the table equals the sign-off check's)
     - 14.290
     - 32.790
   * - every group without a condition given the complement of its pin's
       conditions
     - 9.813
     - 28.313
   * - the same on ``CLK`` alone
     - 10.673
     - 29.173
   * - the same on ``D``, ``SCD`` and ``SCE`` alone
     - 13.652
     - 32.152
   * - the group of ``Q`` without a condition removed
     - 14.069
     - 32.569
   * - layout tool, with the kit's Liberty
     - 9.814
     - 28.259

With the complement, the sign-off check's engine gives the layout tool's flop power
at both levels (9.813 against 9.814 mW, and 8.600 against 8.600 mW at the
top), and 2.5167 uW against 2.5166 uW for ``cmd_data_q[0]``, which it puts at
4.9244 uW with the kit's file. The sign-off check therefore adds each group
without a condition at the pin's full activity to the conditioned groups of
that pin, where the layout tool applies it only in the states that no
condition covers. The double count is confirmed, but it lies mainly on the
clock pin and not on ``Q``. Of the partition's 4.476 mW, ``CLK`` gives 3.617,
the data and scan pins 0.638 and ``Q`` 0.221. The layout tool's figures,
131.1 mW for the block, follow the Liberty's meaning, and the sign-off
figure, 154.7 mW, is an upper bound.

Not checked
-----------

No whole sign-off run was made on this build, so its timing, layout, DRC and
LVS are unjudged. The activity comes from a run without cell delays, so
glitch power is left out of both figures. The layout tool reads the
functional SDC with propagated clocks, and the sign-off check only its port
loads and drivers. Units by load follow the netlist's structure, not its
activity, and a gate whose cone reaches several lanes or the level's own
registers counts as shared.
