Runs
====

Each row is a run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty, after the
stage's own repair; hold is at the fast corner unless the row says ideal
clocks. Area is the standard-cell area without the SRAMs. A record of each run
is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - 2026-12-19
     - 186fcf4
     - sos_part
     - synthesis
     - -0.99 (ideal clocks, no repair)
     - -64.2
     -
     -
     -
     - 333,682
     - ``synthesis.rst``
   * - synth-1
     - 2026-12-19
     - 186fcf4
     - sos_top
     - synthesis
     - -0.86 (ideal clocks, no repair)
     - -14.2
     -
     -
     -
     - 346,769
     - ``synthesis.rst``
   * - place-1
     - 2026-12-19
     - 1d049f8
     - sos_part
     - detailed placement
     - +0.312
     - 0
     - -0.481 (ideal clocks)
     - 0 (estimate, 16.1% used)
     -
     - 362,073
     - ``placement.rst``
   * - place-1
     - 2026-12-19
     - 1d049f8
     - sos_top
     - detailed placement
     - +0.429
     - 0
     - -0.599 (ideal clocks)
     - 1,534 tracks over capacity (estimate)
     -
     - 444,787
     - ``placement.rst``
   * - part-cts-1
     - 2026-12-19
     - 2105832, edited
     - sos_part
     - clock tree of buffers
     - +0.22
     - 0
     - +0.10
     -
     -
     - not recorded
     - ``sos_part_clock_tree.rst``
   * - part-route-1
     - 2026-12-19
     - 2105832, edited
     - sos_part
     - GDS, no ECO
     - +0.501
     - 0
     - +0.005
     - 10 tracks over the adjusted capacity
     - 0
     - not recorded
     - ``sos_part_routing.rst``
   * - signoff-0
     - 2026-12-19
     - 2105832, edited
     - sos_part
     - sign-off of slack, limits and clocks: electrical fails
     - +0.501
     - 0
     - +0.026
     -
     -
     -
     - ``sos_part_signoff.rst``
   * - part-cts-2
     - 2026-12-19
     - b5f619d
     - sos_part
     - clock tree of inverters
     - +0.327
     - 0
     - +0.098
     -
     -
     - 379,142
     - ``sos_part_clock_tree.rst``
   * - part-final-1
     - 2026-12-19
     - b5f619d
     - sos_part
     - GDS after the hold ECO
     - +0.569
     - 0
     - +0.095
     - 0
     - 0
     - 382,053
     - ``sos_part_routing.rst``
   * - signoff-1
     - 2026-12-19
     - f8ebb0e
     - sos_part
     - whole sign-off: FAIL (gatesim, record)
     - +0.572
     - 0
     - +0.088
     - 0
     - 0
     - 382,053
     - ``sos_part_signoff.rst``
   * - signoff-2
     - 2026-12-20
     - c820329
     - sos_part
     - whole sign-off: OPEN (gatesim)
     - +0.572
     - 0
     - +0.088
     - 0
     - 0
     - 382,053
     - ``sos_part_signoff.rst``
   * - signoff-3
     - 2026-12-20
     - 39d528d
     - sos_part
     - whole sign-off: FAIL (a pending row with nothing under it)
     - +0.572
     - 0
     - +0.088
     - 0
     - 0
     - 382,053
     - ``sos_part_signoff.rst``
   * - signoff-4
     - 2026-12-20
     - 702951f
     - sos_part
     - whole sign-off: PASS
     - +0.572
     - 0
     - +0.088
     - 0
     - 0
     - 382,053
     - ``sos_part_signoff.rst``
   * - cts-1
     - 2026-12-20
     - f63ca24
     - sos_top
     - clock tree, own trunk (placement estimate)
     - -0.082
     - -0.2
     - +0.101 (fast)
     - -
     - -
     - -
     - ``sos_top_clock.rst``
   * - route-1
     - 2026-12-20
     - ec4d95f
     - sos_top
     - GDS, no repair after routing
     - -0.400
     - -1.086
     - -0.043 (fast)
     - 210 tracks over the adjusted capacity
     - 0
     - 529,165
     - ``sos_top_routing.rst``
   * - route-2
     - 2026-12-20
     - bd40ca1
     - sos_top
     - GDS, repair and clock line-up after routing
     - +0.036
     - 0
     - +0.092 (fast)
     - 1,786 tracks over the adjusted capacity, none over the raw tracks
     - 0
     - 493,146
     - ``sos_top_routing.rst``
   * - top-signoff-2
     - 2026-12-20
     - bd40ca1
     - sos_top
     - whole sign-off: FAIL (structure, DRC, LVS, electrical, levels, record)
     - +0.010
     - 0
     - +0.085
     - 0
     - 16,384 (one rule)
     - 495,966
     - ``sos_top_signoff.rst``
   * - flat-1
     - 2026-12-20
     - 90eb1df
     - both, flat
     - flat timing and clock tree on the sign-off parasitics of signoff-4 and
       top-signoff-2
     - +0.011
     - 0
     - +0.089
     -
     -
     -
     - ``sos_top_signoff.rst``
   * - route-3
     - 2026-12-20
     - 77b2532
     - sos_top
     - GDS, ports buffered, two repair rounds after routing
     - +0.067
     - 0
     - +0.114 (fast)
     - 1,691 tracks over the adjusted capacity, none over the raw tracks
     - 0
     - 497,558
     - ``sos_top_routing.rst``
   * - top-signoff-3
     - 2026-12-20
     - 77b2532
     - sos_top
     - whole sign-off: PASS
     - +0.044
     - 0
     - +0.067
     - 1,691 tracks over the adjusted capacity, none over the raw tracks
     - 0
     - 500,437
     - ``sos_top_signoff.rst``
   * - flat-2
     - 2026-12-20
     - 38a24d1
     - both, flat
     - flat timing and clock tree on the sign-off parasitics of signoff-4 and
       top-signoff-3
     - +0.045
     - 0
     - +0.066
     -
     -
     -
     - ``sos_top_signoff.rst``
   * - clean-1
     - 2026-12-20
     - 26e6954
     - both
     - ``make signoff`` from a clean checkout: ``sos_part`` PASS, ``sos_top``
       FAIL (gatesim, record), own checks PASS
     - +0.071 (top), +0.071 (flat)
     - 0
     - +0.089 (top), +0.086 (flat)
     - 1,617 tracks over the adjusted capacity, none over the raw tracks
     - 0
     - 499,590
     - ``make_signoff.rst``
   * - clean-2
     - 2026-12-20
     - 2c14e4a
     - both
     - ``make signoff`` from a clean checkout
     - +0.071 (top), +0.071 (flat)
     - 0
     - +0.089 (top), +0.086 (flat)
     - 1,617 tracks over the adjusted capacity, none over the raw tracks
     - 0
     - 499,590
     - ``make_signoff.rst``
   * - integration-1
     - 2026-12-20
     - ecc80dd, layout of 2c14e4a
     - both, flat
     - sign-off parasitics and power, clock insertion at slow and fast, power
       at three corners, metal density
     -
     -
     -
     -
     -
     -
     - ``integration_figures.rst``
   * - tdp-1
     - 2026-12-20
     - d23c58b, timing-driven placement on
     - both
     - routed; the top's placement stops (GPL-0303) with the mode on, so the
       top was built with it off on the new partition
     - +0.610 (part), -0.112 (top, flow report)
     - -0.112
     - +0.100 (part), +0.106 (top)
     - 1,636 tracks over the adjusted capacity
     - 0
     - 379,495 (part)
     - ``placement.rst``
   * - route-1
     - 2026-12-20
     - 49c4c95 (the channel's Metal2 reserve, no partition diodes)
     - sos_top
     - routed, flow reports
     - +0.167
     - 0
     - +0.105
     - 150 tracks over the adjusted capacity
     - 0
     - 496,786
     - ``congestion.rst``
   * - cut-1
     - 2026-12-20
     - 49c4c95 with the LEF's cut resistance in every extraction
     - both
     - routed, flow reports; not adopted
     - +0.569 (part), +0.095 (top)
     - 0
     - +0.088 (part), +0.112 (top)
     - 80 tracks over the adjusted capacity
     - 0
     -
     - ``extraction.rst``
   * - clean-3
     - 2026-12-20
     - 49c4c95
     - both
     - ``make signoff`` from a clean checkout, stopped after the top's
       electrical check failed: ``sos_part`` PASS, ``sos_top`` capacitance
       347 fF on one clock net against 300
     - +0.569 (part, flow)
     - 0
     - +0.097 (part, flow)
     - 150 tracks over the adjusted capacity
     - 0
     - 496,786
     - ``make_signoff.rst``
   * - clean-4
     - 2026-12-20
     - 13a123a
     - both
     - ``make signoff`` from a clean checkout: ``sos_part`` PASS, ``sos_top``
       PASS, own checks PASS but the worst-path list (fixed in 3d63b8e)
     - +0.096 (top), +0.096 (flat)
     - 0
     - +0.085 (top), +0.085 (flat)
     - 150 tracks over the adjusted capacity, none over the raw tracks
     - 0
     - 497,305
     - ``make_signoff.rst``
   * - drc-full-1
     - 2026-12-20
     - 49c4c95
     - sos_top
     - DRC with the kit's extra rules (862 rules), 2,555 s
     -
     -
     -
     -
     - 0
     -
     - ``drc_full.rst``
   * - release-1
     - 2026-12-20
     - 2b00f58
     - both
     - ``make signoff`` and ``make handoff`` from a clean checkout:
       ``sos_part`` PASS, ``sos_top`` PASS, own checks PASS, hand-off PASS
       (22 files, models within +20 and -50 ps)
     - +0.096 (top), +0.096 (flat)
     - 0
     - +0.085 (top), +0.085 (flat)
     - 150 tracks over the adjusted capacity, none over the raw tracks
     - 0
     - 497,305
     - ``release.rst``
   * - bars-1
     - 2026-12-20
     - 2b00f58
     - both
     - the release bars (``--release``) on release 1.0's release build:
       ``sos_part`` PASS, ``sos_top`` FAIL (drc, lvs, levels, record, since
       the GDS had been merged again after sign-off), PASS with the
       partition's release report
     - +0.096 (top)
     - 0
     - +0.085 (top)
     -
     - 0 (with the partition's report)
     - 497,305
     - ``release_bars.rst``
   * - eco-1
     - 2026-12-20
     - before 56a98ff
     - sos_top
     - speed-mask ECO, flow's view: 399 cells added, six of the top moved
     - -0.271
     -
     - +0.105
     -
     -
     -
     - ``eco_mask.rst``
   * - eco-14
     - 2026-12-20
     - 9e1fef5
     - sos_top
     - speed-mask ECO: 236 cells added, none moved; sign-off's logic,
       timing and layout groups and gate simulation pass
     - +0.039 (sign-off), +0.039 (flat)
     - 0
     - +0.078 (sign-off)
     -
     -
     -
     - ``eco_mask.rst``
   * - release-1.1
     - 2026-12-20
     - 114e456
     - both
     - ``make signoff`` (release bars) and ``make handoff`` from a clean
       checkout: ``sos_part`` PASS, ``sos_top_eco`` PASS, own checks PASS,
       hand-off PASS (22 files, models within +20 and -50 ps)
     - +0.039 (top), +0.039 (flat)
     - 0
     - +0.078 (top), +0.078 (flat)
     -
     - 0
     - 502,407
     - ``release_1_1.rst``
   * - drc-full-2
     - 2026-12-20
     - 114e456
     - sos_top_eco
     - DRC with the kit's extra rules (862 rules) on the release run's
       build, 1,975 s
     -
     -
     -
     -
     - 0
     -
     - ``drc_full.rst``
   * - ci-fold
     - 2026-12-20
     - 08294a0
     - both
     - ``make ci`` through ``.ci/run`` in a fresh clone of the folded main
       line: 16 of 16 steps passed in 19.2 minutes, mutants 27 of 30 (top)
       and 29 of 30 (partition)
     -
     -
     -
     -
     -
     -
     - ``ci.rst``
   * - breakdown-1
     - 2026-12-20
     - c53b2f7 with the 1.1 RTL
     - both
     - ``make top-final`` with release 1.0's flow; sign-off power of each level (32.79 and 23.52 mW, block 154.68 mW; layout tool 131.14 mW), cells and power by group and unit
     - +0.57 (part, 1.1 sign-off)
     - 0
     -
     - 57 (top)
     -
     - 382,053 (part), 499,381 (top)
     - ``breakdown.rst``
   * - y1, y2
     - 2026-12-20
     - 08294a0 with flow changes
     - sos_part
     - final report; via resistance of the LEF, shared ties, density 0.7; y2 with power recovery: 22,356 and 22,125 cells, 32.26 and 32.18 mW (sign-off)
     - +0.472, +0.296 (sign-off)
     - 0
     - +0.082, +0.084
     -
     -
     -
     - ``recovery.rst``
   * - rtlcg
     - 2026-12-20
     - 7458a25
     - sos_part
     - final report and sign-off power of the partition's clock gates with release 1.0's flow: 28.80 mW, synthesis 17,381 cells
     - +0.353 (flow)
     - 0
     - +0.054 (flow)
     -
     -
     -
     - ``recovery.rst``
   * - z7
     - 2026-12-20
     - d8bf16d with 6cba86d
     - both
     - final reports, flat clock check; partition sign-off power 29.03 mW; 21,436 and 23,104 cells
     - +0.470 (part, sign-off), +0.091 (top, flow)
     - 0
     - +0.087 (part), +0.098 (top)
     - 54 (top)
     - 0
     -
     - ``recovery.rst``
   * - topgr, topgr2
     - 2026-12-20
     - d8bf16d
     - sos_top
     - global route and detailed route of four and five variants at the channel's south mouth; the first round's layer and blockage change kept (338 to 64 tracks), none of the second round's
     - +0.045 to +0.247 (flow)
     -
     - +0.058 to +0.112
     - 47 to 1,139
     - 0
     -
     - ``recovery.rst``
   * - z10
     - 2026-12-20
     - e53ae41
     - both
     - final reports with the top's clock gates: top 22,302 cells, a load bus path 0.685 ns late on weak repair buffers
     - -0.685 (top, flow)
     - -0.902
     - +0.085
     - 30
     - 0
     -
     - ``recovery.rst``
   * - z14
     - 2026-12-20
     - 68b8987
     - both
     - final reports, sign-off slack of the top: hold pads without the smallest buffer, top 21,723 and partition 21,432 cells
     - +0.230 (top, sign-off)
     - 0
     - +0.073 (top, sign-off)
     - 31
     - 0
     - 493,466 (top)
     - ``recovery.rst``
   * - ci-1.2
     - 2026-12-21
     - 5a00bc3
     - both
     - ``make ci`` through ``.ci/run`` in a fresh clone: 16 of 16 steps passed in 17.6 minutes, mutants 28 of 30 (top) and 29 of 30 (partition)
     -
     -
     -
     -
     -
     -
     - ``ci.rst``
   * - release-1.2
     - 2026-12-21
     - a1bbd76
     - both
     - ``make signoff SIGNOFF_THREADS=8`` and ``make handoff`` in a fresh clone: sos_part SIGNOFF PASS with the release bars, sos_top FAIL on one net's capacitance and slew, own checks PASS; 52.6 min
     - +0.470 (part), +0.153 (top), +0.154 (flat)
     - 0
     - +0.087 (part), +0.069 (top), +0.086 (flat)
     - 43 (top)
     - 0
     - 366,875 (part), 489,814 (top)
     - ``release_1_2.rst``
   * - drc-extra-1.2
     - 2026-12-21
     - 54c34a3 (run z16)
     - sos_part
     - DRC with the kit's extra rules (862 rules) on the partition that the release builds byte for byte, 2,385 s
     -
     -
     -
     -
     - 0
     -
     - ``release_1_2.rst``
   * - elec-0
     - 2026-12-21
     - dda76f7 (release 1.2's layout, byte for byte)
     - sos_top
     - final electrical report FAIL: slow 2 slew, 1 capacitance; fast 1 capacitance, all on load_slew10994's net (415.5 fF)
     - +0.034
     - 0
     - +0.070
     - 43
     - 0
     - 489,814
     - ``top_electrical.rst``
   * - elec-1
     - 2026-12-21
     - e0ff7cd
     - sos_top
     - final electrical report PASS at slow and fast; ``signoff --only electrical``: 18 limit items and port buffers pass
     - +0.057
     - 0
     - +0.071
     - 43
     - 0
     - 489,772
     - ``top_electrical.rst``
   * - o1
     - 2026-12-21
     - 793ab16 with trial scripts (not kept)
     - sos_top
     - global route; turn repeaters at the channel's south mouth
     -
     -
     -
     - 129
     -
     -
     - ``top_overflow.rst``
   * - o23
     - 2026-12-21
     - 793ab16 with trial scripts (not kept)
     - sos_top
     - final report; band-to-band chains over the partitions on TopMetal1, 6 load misses apart from the score maps
     - +0.149
     - 0
     - +0.065
     - 10
     - 0
     -
     - ``top_overflow.rst``
   * - o3
     - 2026-12-21
     - 793ab16 with the trial change ``band_repeater`` of ``top_channel.tcl`` (not kept)
     - sos_top
     - final report on release 1.2's clock tree; band repeaters kept out of the channel, 21,880 placed cells
     - +0.050
     - 0
     - +0.083
     - 28 (Metal2 23, Metal3 4, Metal5 1)
     - 0
     - 493,248
     - ``top_overflow.rst``
   * - o3k
     - 2026-12-21
     - 4730447 with the same trial change (not kept)
     - sos_top
     - o3 on release 1.2.1's clock line-up: global route, then stopped by the clock budget (south band's latest sink 0.255 ns after its mean)
     -
     -
     -
     - 275
     -
     -
     - ``top_overflow.rst``
   * - k4
     - 2026-12-21
     - dd66cb6
     - sos_top
     - final report; fixed clock aims, a tap for each score map: flat insertion 3.113 ns, skew 0.490 ns, maps 0.035 ns apart; one setup miss on a repair chain
     - -0.555
     - -0.555
     - +0.088
     - 105
     - 0
     -
     - ``top_clock.rst``
   * - k6
     - 2026-12-21
     - 508f159 without the partitions' lag
     - sos_top
     - final report; review findings C1 to C5: skew 0.566 ns, 21,810 placed cells, 412 hold cells more than release 1.2
     - +0.117
     - 0
     - +0.091
     - 41
     - 0
     -
     - ``top_clock.rst``
   * - k10
     - 2026-12-21
     - 4730447
     - sos_top
     - final report; partitions 0.12 ns after the bands, electrical stop and repair rounds: skew 0.556 ns, 21,951 placed cells (goal 21,900)
     - +0.118
     - 0
     - +0.087
     - 43
     - 0
     -
     - ``top_clock.rst``
   * - k11z
     - 2026-12-21
     - 813def2 on run z14's partition views
     - sos_top
     - clock tree; gate moves at 50 ps scrambled the south band (sinks 0.78 ns apart), stopped by the clock budget
     -
     -
     -
     -
     -
     -
     - ``top_clock.rst``
   * - k14
     - 2026-12-21
     - 4f16922
     - sos_top
     - final report; flat insertion 3.208 ns, skew 0.542 ns, 21,793 placed cells; ``signoff --only slack,electrical`` PASS: setup +0.139, hold +0.069 ns
     - +0.052
     - 0
     - +0.070
     - 46
     - 0
     - 499,640
     - ``top_clock.rst``
   * - k14z
     - 2026-12-21
     - 4f16922 on run z14's partition views
     - sos_top
     - final report; flat insertion 3.237 ns, skew 0.577 ns, 21,640 placed cells
     - +0.332
     - 0
     - +0.100
     - 56
     - 0
     -
     - ``top_clock.rst``
   * - release-1.2.1
     - 2026-12-21
     - 8327919
     - both
     - ``make signoff SIGNOFF_THREADS=8`` and ``make handoff`` in a fresh clone: SIGNOFF PASS for sos_part and sos_top with the release bars, own checks PASS; 44.8 min; hand-off PASS, 22 files
     - +0.470 (part), +0.139 (top), +0.113 (flat)
     - 0
     - +0.087 (part), +0.069 (top), +0.068 (flat)
     - 46 (top)
     - 0
     - 366,875 (part), 499,640 (top)
     - ``release_1_2_1.rst``
   * - g0
     - 2026-12-21
     - 8327919 timed with 9994e3a's constraints
     - both
     - release 1.2.1's sign-off netlists and parasitics at 8.0 ns; ``signoff --only slack`` per level and flat endpoint lists
     - -0.030 (part), -0.362 (top), -0.361 (flat)
     -
     - +0.087 (part), +0.069 (top), +0.068 (flat)
     -
     -
     -
     - ``speed_grade.rst``
   * - drc121
     - 2026-12-21
     - 8327919
     - sos_top
     - ``make drc-full-top`` on release 1.2.1's release build, 862 rules: PASS, 0 counted; one ``M4.d`` marker inside ``u_part3`` from the command's cut of the black box
     -
     -
     -
     -
     - 0
     -
     - ``drc_full.rst``
   * - p80
     - 2026-12-21
     - 9994e3a
     - sos_part
     - final; ``signoff --only slack``
     - +0.107
     - 0
     - +0.094
     -
     -
     -
     - ``speed_grade.rst``
   * - p80b
     - 2026-12-21
     - 204b45b
     - sos_part
     - final, SRAM lead 0.4 ns; ``signoff --only slack``
     - +0.274
     - 0
     - +0.077
     -
     -
     -
     - ``speed_grade.rst``
   * - t80
     - 2026-12-21
     - 204b45b
     - sos_top
     - clock tree: stopped by the clock budget (partitions' SRAMs 0.474 ns before their mean)
     -
     -
     -
     -
     -
     -
     - ``speed_grade.rst``
   * - t80b
     - 2026-12-21
     - 1178366
     - sos_top
     - final; ``signoff --only slack,clocks`` PASS; flat +0.149/+0.068 ns, insertion 3.035 ns, skew 0.539 ns; 21,348 placed cells, 839 hold cells
     - +0.150
     - 0
     - +0.068
     - 308
     - 0
     -
     - ``speed_grade.rst``
   * - h0, h3
     - 2026-12-21
     - 9994e3a, df3eb10
     - sos_top
     - final on run p80's views with the budget loosened on the command line: 1,181 and 877 hold cells (800 and 528 on global routes)
     -
     -
     - +0.060, +0.051 (flow)
     -
     -
     -
     - ``top_hold_cells.rst``
   * - k21
     - 2026-12-21
     - 87407c2 on release 1.2.1's partition views
     - sos_top
     - final report stopped by the budget: north band 0.065 ns off the shared offset against 0.05 ns
     - +0.055 (flow)
     - 0
     - +0.093 (flow)
     -
     -
     -
     - ``top_clock.rst``
   * - p80d, p80f
     - 2026-12-21
     - 2f619a5
     - sos_part
     - final, SRAM lead 0.35 ns, hold margin 0.05 and 0.065 ns; ``signoff --only slack``
     - +0.148, +0.144
     - 0
     - +0.054, +0.099
     -
     -
     -
     - ``speed_grade.rst``
   * - t80c
     - 2026-12-21
     - 2f619a5
     - sos_top
     - final report stopped by the budget: south band's latest sink 0.209 ns after its mean
     - +0.062 (flow)
     - 0
     - +0.100 (flow)
     -
     -
     -
     - ``speed_grade.rst``
   * - p80g, p80h
     - 2026-12-21
     - 00ce1c9
     - sos_part
     - load pins 6.5 and 6.3 ns: p80g missed setup at ``ld_data[21]``; p80h stopped on an SRAM address slew (0.597 against 0.595 ns)
     - -0.023, +0.155
     -
     - +0.089, +0.088
     -
     -
     -
     - ``speed_grade.rst``
   * - p80j
     - 2026-12-21
     - 00ce1c9 with a 5% slew margin
     - sos_part
     - final; ``signoff --only slack``: SRAM read data under the bar
     - +0.031
     - 0
     - +0.086
     -
     -
     -
     - ``speed_grade.rst``
   * - p80k
     - 2026-12-21
     - 5fb2d46
     - sos_part
     - final; ``signoff --only slack``; 21,758 placed cells
     - +0.161
     - 0
     - +0.106
     -
     -
     -
     - ``speed_grade.rst``
   * - t80e
     - 2026-12-21
     - 5fb2d46
     - sos_top
     - final; ``signoff --only slack,clocks`` PASS, but flat check stopped on a tree buffer with no load
     - +0.092
     - 0
     - +0.087
     -
     -
     -
     - ``speed_grade.rst``
   * - t80f
     - 2026-12-21
     - f50acce
     - sos_top
     - final; ``signoff --only slack,clocks`` PASS; flat +0.136/+0.064 ns, insertion 3.026 ns, skew 0.511 ns; 21,674 placed cells, 910 hold cells
     - +0.139
     - 0
     - +0.064
     - 54
     - 0
     -
     - ``speed_grade.rst``
   * - k21d
     - 2026-12-21
     - f50acce on release 1.2.1's partition views
     - sos_top
     - final report; flat insertion 3.205 ns, skew 0.505 ns (t80f: 3.206, 0.547 ns); 21,756 placed cells
     - +0.118 (flow)
     - 0
     - +0.092 (flow)
     -
     - 0
     -
     - ``top_clock.rst``
   * - rec-part
     - 2026-12-21
     - 5fb2d46 (the partition of 1e20822)
     - sos_part
     - whole ``signoff run --record`` with the extra DRC rules: SIGNOFF PASS, 862 rules, no marker; figures written to ``signoff.csv``
     - +0.161
     - 0
     - +0.106
     - 3
     - 0
     - 369,279
     - ``speed_grade.rst``, ``drc_full.rst``
   * - release-1.3
     - 2026-12-21
     - 1e20822
     - both
     - ``make signoff SIGNOFF_THREADS=8`` and ``make handoff`` in a fresh clone: SIGNOFF PASS for sos_part and sos_top with the release bars, own checks PASS; 54.8 min; hand-off PASS, 22 files, models within +8.8 and -15.7 ps
     - +0.161 (part), +0.139 (top), +0.136 (flat)
     - 0
     - +0.106 (part), +0.064 (top), +0.064 (flat)
     - 54 (top)
     - 0
     - 369,279 (part), 495,186 (top)
     - ``release_1_3.rst``
   * - ci-1.3
     - 2026-12-21
     - 1e20822
     - both
     - ``make ci`` in a fresh clone: 16 of 16 steps in 1,080 s
     -
     -
     -
     -
     -
     -
     - ``ci.rst``
   * - drc13
     - 2026-12-21
     - 1e20822
     - sos_top
     - ``make drc-full-top`` on release 1.3's release build, 862 rules: PASS, no marker in any deck's file
     -
     -
     -
     -
     - 0
     -
     - ``drc_full.rst``
   * - p14c
     - 2026-12-21
     - 16e3245 and working tree
     - sos_part
     - final; reach check FAIL, one cell 253.4 um from a NAND spare after repair moved it 515 um
     -
     -
     -
     -
     -
     -
     - ``spares_decap.rst``
   * - p14e
     - 2026-12-21
     - ffe3f0a
     - sos_part
     - final; 480 spare cells, 1,398 pF of decap, reach PASS
     - +0.150 (flow)
     - 0
     - +0.075 (flow)
     -
     -
     -
     - ``spares_decap.rst``
   * - p14l
     - 2026-12-21
     - 9f94770 and working tree
     - sos_part
     - final; spare flops joined after the tree: insertion spread 0.784 to 1.459 ns, abandoned
     -
     -
     -
     -
     -
     -
     - ``spares_decap.rst``
   * - t14n
     - 2026-12-21
     - 291a968 and working tree
     - sos_top
     - final; 22,877 placed cells, over the 22,550 limit (617 repair buffers on the read data crossing); reach FAIL
     - +0.213 (flow)
     - 0
     - +0.071 (flow)
     -
     -
     -
     - ``spares_decap.rst``
   * - m1b-after
     - 2026-12-21
     - 1e20822
     - both
     - release 1.3's routed layouts with decap placed after routing: no M1.b or other Metal1 marker
     -
     -
     -
     -
     - 0
     -
     - ``decap_m1b.rst``
   * - p14o
     - 2026-12-21
     - ce3e97c
     - sos_part
     - final; 22,335 placed cells (448 spares), 1,353 pF; sign-off with the release bars: every check PASS but the record
     - +0.073
     - 0
     - +0.099
     -
     - 0
     - 378,032
     - ``spares_decap.rst``
   * - t14o
     - 2026-12-21
     - 4c76935
     - sos_top
     - final; 22,219 placed cells, reach FAIL (a synthesized inverter in the central channel), 1,184 pF
     - +0.053 (flow)
     - 0
     - +0.066 (flow)
     -
     -
     -
     - ``spares_decap.rst``
   * - t14s
     - 2026-12-21
     - 80b114b's working tree
     - sos_top
     - final report stops: south band +0.13 ns off the clock budget after the routed repair split its tap
     -
     -
     -
     -
     -
     -
     - ``spares_decap.rst``
   * - t14t
     - 2026-12-21
     - 80b114b
     - sos_top
     - final report stops: north band 0.076 ns off the shared offset against 0.075 ns
     - +0.085 (flow)
     - 0
     - +0.088 (flow)
     -
     -
     -
     - ``spares_decap.rst``
   * - t14u
     - 2026-12-21
     - e4cd605
     - sos_top
     - final; 22,402 placed cells (560 spares), 1,334 pF, reach PASS; flat insertion 3.276 ns, skew 0.539 ns
     - +0.063 (flow)
     - 0
     - +0.095 (flow)
     -
     -
     - 507,903
     - ``spares_decap.rst``
   * - k14
     - 2026-12-21
     - e4cd605 on release 1.3's partition views
     - sos_top
     - final report stops: south band's latest sink 0.212 ns after its mean (0.20 ns budget); after the tree flat insertion 3.299 ns, skew 0.562 ns (t14u: 3.304, 0.599 ns)
     - +0.050 (flow)
     - 0
     - +0.060 (flow)
     -
     -
     -
     - ``top_clock.rst``
   * - rec-part14
     - 2026-12-21
     - ce3e97c
     - sos_part
     - whole ``signoff run --record`` with the extra DRC rules on build p14o: SIGNOFF PASS; figures written to ``signoff.csv``
     - +0.073
     - 0
     - +0.099
     -
     - 0
     - 378,032
     - ``spares_decap.rst``
   * - rec-top14
     - 2026-12-21
     - e4cd605
     - sos_top
     - whole ``signoff run --record`` on build t14u: every check PASS but ``levels``, which read the partition's earlier release-bar run (FAIL on its record); figures written to ``signoff.csv``; flat +0.074/+0.074 ns, insertion 3.104 ns, skew 0.507 ns
     - +0.073
     - 0
     - +0.094
     -
     - 0
     - 507,903
     - ``spares_decap.rst``
   * - release-1.4a
     - 2026-12-21
     - a6af7a4
     - both
     - ``make signoff SIGNOFF_THREADS=8`` in a fresh clone: SIGNOFF PASS for sos_part and sos_top with the release bars, own checks PASS; layouts equal p14o and t14u byte for byte; ``make handoff`` FAIL on the spares' open outputs in its parasitics check
     - +0.073 (part), +0.073 (top), +0.074 (flat)
     - 0
     - +0.099 (part), +0.094 (top), +0.074 (flat)
     - 50 (top)
     - 0
     - 378,032 (part), 507,903 (top)
     - ``release_1_4.rst``
   * - ci-1.4a
     - 2026-12-21
     - a6af7a4
     - both
     - ``.ci/run`` in a fresh clone: 14 of 16 steps, check-global-place and its planted twin failed on the spares' dont-touch tie nets
     -
     -
     -
     -
     -
     -
     - ``ci.rst``
   * - ci-1.4
     - 2026-12-21
     - 9ad2953
     - both
     - ``.ci/run`` in a fresh clone: 16 of 16 steps in 1,097 s
     -
     -
     -
     -
     -
     -
     - ``ci.rst``
   * - drc14
     - 2026-12-21
     - a6af7a4
     - sos_top
     - ``make drc-full-top`` on release-1.4a's build, 862 rules: PASS, no marker in any deck's file
     -
     -
     -
     -
     - 0
     -
     - ``drc_full.rst``
   * - release-1.4
     - 2026-12-21
     - 7cc4aa9
     - both
     - ``make signoff SIGNOFF_THREADS=8`` and ``make handoff`` in a fresh clone: SIGNOFF PASS for sos_part and sos_top with the release bars, own checks PASS, layouts equal p14o and t14u byte for byte; hand-off views PASS (24 files), model check FAIL on 2 of 40 pairs (slow corner hold, +28.1 and +21.0 ps); 57.5 min
     - +0.073 (part), +0.073 (top), +0.074 (flat)
     - 0
     - +0.099 (part), +0.094 (top), +0.074 (flat)
     - 50 (top)
     - 0
     - 378,032 (part), 507,903 (top)
     - ``release_1_4.rst``
   * - rdc-14
     - 2026-12-21
     - d6881a4
     - sos_top
     - ``make check-reset-data`` on release 1.4's layouts (rebuilt at 81b58fa): FAIL, 92 endpoints take a synchronized reset's assertion as data (``port_state``, the held and read data gates, 88 core gate enables); the partition PASS
     -
     -
     -
     -
     -
     -
     - ``register_port_reset.rst``
   * - x14
     - 2026-12-21
     - 81b58fa
     - sos_top
     - ``signoff --only crossings`` on the same layouts with the reset entry narrowed by ``to``: PASS before the mend; with one synchronizer left out of ``to``: FAIL, 4 unlisted crossings
     -
     -
     -
     -
     -
     -
     - ``register_port_reset.rst``
   * - bench-g
     - 2026-12-22
     - before 0e0225a
     - sos_top
     - testbench on the RTL with every reset term taken out of the gate enables: 10 of 12 top runs FAIL in two states (gated registers read 0), all pass in four
     -
     -
     -
     -
     -
     -
     - ``register_port_reset.rst``
   * - t141
     - 2026-12-22
     - 0e0225a
     - sos_top
     - ``make top-final`` from the new netlist (14,111 cells); partition unchanged: final report
     - +0.068 (flow)
     - 0
     - +0.068 (flow)
     - 62 (top)
     - 0
     -
     - ``register_port_reset.rst``
   * - so141
     - 2026-12-22
     - 0e0225a
     - both
     - ``make signoff SIGNOFF_THREADS=8`` on t141: sos_part SIGNOFF PASS; sos_top failed only ``record`` (excepted endpoints 9,664 against 9,840); own checks PASS, ``check-reset-data`` PASS
     - +0.073 (part), +0.125 (top), +0.125 (flat)
     - 0
     - +0.099 (part), +0.071 (top), +0.071 (flat)
     - 62 (top)
     - 0
     - 378,032 (part), 503,605 (top)
     - ``register_port_reset.rst``
   * - rec141
     - 2026-12-22
     - 0e0225a
     - sos_top
     - whole ``signoff run --record`` on t141: SIGNOFF PASS; figures written to ``signoff.csv``
     - +0.125
     - 0
     - +0.071
     -
     - 0
     - 503,605
     - ``register_port_reset.rst``
   * - release-1.4.1
     - 2026-12-22
     - 24055d7
     - both
     - ``make signoff SIGNOFF_THREADS=8`` and ``make handoff`` in a fresh clone: SIGNOFF PASS for sos_part and sos_top with the release bars, own checks PASS, layouts equal t141 and so141 byte for byte; hand-off views PASS (24 files), model check FAIL on 1 of 40 pairs (partition load inputs, slow corner hold, +28.1 ps); 41 min
     - +0.073 (part), +0.125 (top), +0.125 (flat)
     - 0
     - +0.099 (part), +0.071 (top), +0.071 (flat)
     - 62 (top)
     - 0
     - 378,032 (part), 503,605 (top)
     - ``release_1_4_1.rst``
   * - ci-1.4.1
     - 2026-12-22
     - 24055d7
     - both
     - ``.ci/run`` in a fresh clone: 16 of 16 steps in 744 s
     -
     -
     -
     -
     -
     -
     - ``ci.rst``
   * - drc141
     - 2026-12-22
     - 24055d7
     - sos_top
     - ``make drc-full-top`` on release-1.4.1's build, 862 rules: PASS, no marker in any deck's file
     -
     -
     -
     -
     - 0
     -
     - ``drc_full.rst``
   * - rl-sta
     - 2026-12-22
     - a6a303c
     - sos_top
     - static timing of release 1.4.1's routed top for the register port reset's least length: the delays beyond the cycle count add 1.543 ns at the slow corner and 0.625 ns at the fast, so 40 ns leaves 6.5 ns at 8.0 ns and 2.0 ns at 8.5 ns
     -
     -
     -
     -
     -
     -
     - ``reset_length.rst``
   * - rl-probe
     - 2026-12-22
     - a6a303c
     - sos_regs
     - zero-delay probe of register port resets of 0.5 to 60 ns during score-map reads, grant waits 0 to 2: reads acknowledged with the interrupted read's word up to 19.0 ns at 8.0 ns and 35.5 ns at 8.5 ns, none from 36 ns
     -
     -
     -
     -
     -
     -
     - ``reset_length.rst``
   * - rl-bench
     - 2026-12-22
     - a6a303c
     - sos_top
     - the top's bench runs with a monitor of the reset pins: reg_rst_n low 37.00 to 86.47 ns (two pulses of 37.00 in reg_reset), rst_n 8.70 to 239.70 ns at 8.0 ns; every run BENCH PASS
     -
     -
     -
     -
     -
     -
     - ``reset_length.rst``
