Timing models against the layout
================================

The hand-off gives chip integration a Liberty model of the block
(``sos_top_{slow,typ,fast}.lib``) and of the partition
(``sos_part_{slow,typ,fast}.lib``). ``make handoff-models`` times each port
group of a level twice, through one instance of the level's model in a
wrapper with the same ports, and through the layout itself, and compares the
group's worst setup and hold slack. The block's layout is loaded flat, both
levels' netlists with their own parasitics, as flat timing loads it. The
partition's is its own netlist and parasitics. The parasitics are extracted
afresh from the layouts by the sign-off command (``--only parasitics``), so
they are the sign-off parasitics of the layout handed off.

The groups are ``load_*``, ``desc_*``, ``res_*`` and ``cfg_*`` of the block
and ``part_id``, ``ld_*``, ``cmd_*`` and ``psum_*`` of the partition in
functional mode, and ``scan_*`` of each level in shift mode, at the slow and
fast corners. The block's budgets are those of the handed-off constraints
written on the layout (``sos_top_{func,shift}.resolved.sdc``), and the
partition's come from its own mode constraints. Those budgets count from the
clock arrival at a reference pin inside the block, which a model does not
have. The check therefore writes each budget as a plain delay from the clock
port, adding the reference pin's arrival at that corner (midway between early
and late) to inputs and taking it from outputs, and both sides read that
file. The layout side's figures thus differ from sign-off's own port slack by
up to half the early to late spread at the reference pin (about 50 ps at
slow), but the model and the layout are judged under the same constraints.

A pair must lie within 20 ps. That is under half the 50 ps hold uncertainty,
the smallest margin that the constraints keep. A group without a figure on
either side, a session that cannot run or a constraint that matches nothing
fails the check.

Result
------

The check fails, with 34 of 40 pairs outside 20 ps. It ran at commit 46b0451
on the final layouts of both levels in the build folder, with the hand-off
files written into a folder of their own by the same sessions that
``scripts/handoff.mk`` runs::

    make handoff-models HANDOFF=build/models/handoff MODEL_CHECK=build/models/run
    model_timing: FAIL (34 of 40 pairs outside 20 ps or missing, 0 problems in the sessions)

The last column repeats the comparison with the layout timed on the hand-off's
own netlists and parasitics (``MODEL_PARASITICS=handoff``), from which the
models were written. Slack is in ns and differences (model less layout) in ps.
A star marks a pair outside 20 ps.

========  =====  =======  =====  ======  ======  ======  ==========  =============
level     mode   group    check  corner  layout  model   difference  hand-off SPEF
========  =====  =======  =====  ======  ======  ======  ==========  =============
sos_part  func   part_id  setup  slow    0.968   0.882   -85.7 *     -14.2
sos_part  func   part_id  setup  fast    2.884   2.837   -46.6 *     -10.7
sos_part  func   part_id  hold   slow    1.484   1.538   +54.3 *     +12.1
sos_part  func   part_id  hold   fast    0.541   0.595   +54.7 *     +10.0
sos_part  func   ld       setup  slow    2.253   2.252   -0.6        -3.1
sos_part  func   ld       setup  fast    3.375   3.334   -40.5 *     -2.6
sos_part  func   ld       hold   slow    0.417   0.465   +47.5 *     -1.5
sos_part  func   ld       hold   fast    0.133   0.200   +66.9 *     +9.8
sos_part  func   cmd      setup  slow    2.375   2.335   -39.8 *     -2.7
sos_part  func   cmd      setup  fast    3.436   3.375   -60.6 *     -2.1
sos_part  func   cmd      hold   slow    0.369   0.417   +48.0 *     -0.8
sos_part  func   cmd      hold   fast    0.115   0.195   +80.6 *     +9.2
sos_part  func   psum     setup  slow    2.799   2.844   +45.0 *     -3.8
sos_part  func   psum     setup  fast    3.537   3.607   +69.9 *     -1.0
sos_part  func   psum     hold   slow    0.371   0.319   -52.1 *     +3.3
sos_part  func   psum     hold   fast    0.132   0.061   -71.1 *     +1.1
sos_part  shift  scan     setup  slow    19.740  19.800  +60.2 *     -4.1
sos_part  shift  scan     setup  fast    21.041  21.115  +73.4 *     -1.7
sos_part  shift  scan     hold   slow    0.426   0.485   +59.1 *     +12.1
sos_part  shift  scan     hold   fast    0.148   0.159   +10.9       +10.0
sos_top   func   load     setup  slow    0.763   0.763   -0.4        -29.6 *
sos_top   func   load     setup  fast    3.471   3.451   -19.6       -17.9
sos_top   func   load     hold   slow    0.674   0.715   +41.0 *     +22.5 *
sos_top   func   load     hold   fast    0.204   0.274   +69.4 *     +13.7
sos_top   func   desc     setup  slow    2.003   1.876   -127.5 *    +0.8
sos_top   func   desc     setup  fast    3.492   3.448   -43.3 *     +0.4
sos_top   func   desc     hold   slow    0.576   0.526   -50.6 *     +0.9
sos_top   func   desc     hold   fast    0.190   0.106   -83.7 *     +0.4
sos_top   func   res      setup  slow    1.181   1.129   -51.8 *     -2.2
sos_top   func   res      setup  fast    2.899   2.843   -56.4 *     -1.1
sos_top   func   res      hold   slow    0.887   0.900   +13.4       +1.8
sos_top   func   res      hold   fast    0.319   0.259   -60.1 *     +0.9
sos_top   func   cfg      setup  slow    7.574   7.626   +52.0 *     -1.3
sos_top   func   cfg      setup  fast    9.648   9.709   +60.3 *     +0.0
sos_top   func   cfg      hold   slow    0.475   0.519   +43.9 *     +0.8
sos_top   func   cfg      hold   fast    0.157   0.198   +40.9 *     +0.3
sos_top   shift  scan     setup  slow    20.350  20.479  +129.2 *    -16.0
sos_top   shift  scan     setup  fast    22.435  22.613  +178.5 *    -5.8
sos_top   shift  scan     hold   slow    0.595   0.676   +81.2 *     +6.8
sos_top   shift  scan     hold   fast    0.154   0.169   +15.6       +4.6
========  =====  =======  =====  ======  ======  ======  ==========  =============

The models are optimistic by up to 81 ps in hold (``cmd`` of the partition at
fast, ``scan`` of the block at slow) and 179 ps in setup (``scan`` of the
block),
so a chip timed on them can pass a hold check that the layout misses by more
than the hold uncertainty.

Cause
-----

Against the parasitics they were written from, the models agree within 16 ps
everywhere but at the block's ``load`` group. The gap is between the two
extractions, not in the writing of the models.

The hand-off's parasitics and the partition's abstract are extracted in the
router's sessions on the flow's database, whose cut resistance is 2.0 ohm on
Via1 to Via4 (0.4 on TopVia1), as the platform's RC settings leave it. The
sign-off command sets 20 ohm a cut (4.0 on TopVia1). The clock trees, with
their many vias, are later at sign-off. The arrival at the block's reference
pin is 2.735 ns against 2.693 at slow and 1.182 against 1.103 at fast. The
partition's mean arrival, taken at the pin nearest it on each side, is 1.163
ns against 1.112 at slow and 0.531 against 0.465 at fast. The models carry the
earlier tree, so most of their input groups read too much hold and most output
groups too little. Hold of the descriptor inputs goes the other way, which the cut
resistance alone does not explain.

A partition model written by hand in the same way, but with the sign-off cut
resistances set before extraction, brought the partition's fast corner within
12.4 ps on every pair. At slow four pairs stayed outside: ``part_id`` setup
-36.2 and hold +21.3, ``ld`` setup +42.8 and ``psum`` setup -27.9 ps. The rest
is the extraction itself. On the sign-off run's own DEF, with the same rules
and cut resistances, the router's extraction gives each net a median of 8%
more capacitance than the sign-off command's (23,520 nets compared).

The ``load`` group differs on the hand-off's own parasitics too. A model
carries each input's wire as a lumped pin capacitance (0.166 pF on
``load_data[233]``), so the driving ``sg13g2_buf_4`` takes 0.18 ns into it
against 0.16 ns into the resistive wire of the layout. Setup through the model
is 30 ps pessimistic and hold 22 ps optimistic at slow.

Planted fault
-------------

``make handoff-models-planted`` copies the partition's slow model with the
late clock-to-output delay of ``psum_valid`` 10% long
(``tests/cases/model_scaled_arc.py``) and times it against the hand-off's own
parasitics, where the true model passes every partition pair. It must fail on
the ``psum`` setup pair and no other, and does::

    make handoff-models-planted HANDOFF=build/models/handoff MODEL_CHECK=build/models/run
    model_timing: sos_part func slow psum setup: model 2.563 ns, layout 2.796 ns, difference -232.6 ps
    model_timing: FAIL (1 of 8 pairs outside 20 ps or missing, 0 problems in the sessions)
    handoff-models-planted: PASS (the scaled arc is caught)

Not done
--------

``make handoff`` was not run, so the check has not run inside it. The
hand-off views above come from the hand-off's own sessions run one by one.
The typical corner and the models' slew and load limits are not compared, and
each group is judged by its worst path only, so a wrong arc behind a better
one of the same group goes unseen. The sign-off extraction takes about three
minutes of the check's four. The extraction settings of the hand-off and of
the partition's abstract were not changed. The check will fail until they
follow sign-off's, and the ``load`` group may stay outside at slow even then.
