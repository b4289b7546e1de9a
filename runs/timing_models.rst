Timing models against the layout
================================

The hand-off gives chip integration a Liberty model of the block
(``sos_top_{slow,typ,fast}.lib``) and of the partition
(``sos_part_{slow,typ,fast}.lib``), with the parasitics of both levels at the
same three corners. The parasitics are the sign-off command's extraction of
the final layouts (``--only parasitics``), run once a level. Each model is
written from its level's routed database with that corner's parasitics, one
corner a session, from the layout's constraints without their driving cells.
The block's models read the partition's hand-off models, and the partition's
abstract is the copy in its views. A model session fails when a driver other
than a tie cell or an unread input has no parasitics.

``make handoff-models`` times each port group of a level twice, through one
instance of the level's model in a wrapper with the same ports, and through
the layout itself, and compares the group's worst setup and hold slack. The
block's layout is loaded flat, both levels' netlists with their own
parasitics, as flat timing loads it. The partition's is its own netlist and
parasitics. Both sides read the same sign-off parasitics, so a difference lies
in the model alone.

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
file.

The difference of a pair is the model's slack less the layout's, and it must
lie between -50 and +20 ps. A model that shows more slack than the layout
hides a violation that the chip would have, so it is allowed under half the
50 ps hold uncertainty, the smallest margin that the constraints keep. A model
that shows less only costs margin, so it is allowed the whole hold
uncertainty. A group without a figure on either side, a session that cannot
run or a constraint that matches nothing fails the check.

Result
------

The check passes on all 40 pairs. ``make handoff`` ran at commit 990ce15 in a
checkout given a copy of the build of 49c4c95, whose flow scripts are the
same. The checkout's files were newer than the copied results, so the flow
rebuilt both levels from their floorplans, into layouts with the same clock
insertion and the same figures below as the copied layout. With that rebuild
it passed end to end in 7 min 22 s: the views, the withdrawn-shape check, the
manifest of 22 files and the models::

    make handoff NUM_CORES=4
    check_withdrawn: PASS
    handoff: PASS (22 files)
    model_timing: PASS (40 pairs within +20 and -50 ps)

Slack is in ns and differences in ps.

========  =====  =======  =====  ======  ======  ======  ==========
level     mode   group    check  corner  layout  model   difference
========  =====  =======  =====  ======  ======  ======  ==========
sos_part  func   part_id  setup  slow    0.968   0.947   -20.4
sos_part  func   part_id  setup  fast    2.884   2.869   -15.3
sos_part  func   part_id  hold   slow    1.484   1.502   +18.5
sos_part  func   part_id  hold   fast    0.541   0.554   +13.8
sos_part  func   ld       setup  slow    2.253   2.248   -4.9
sos_part  func   ld       setup  fast    3.375   3.371   -3.7
sos_part  func   ld       hold   slow    0.417   0.415   -2.2
sos_part  func   ld       hold   fast    0.133   0.144   +11.2
sos_part  func   cmd      setup  slow    2.375   2.372   -2.7
sos_part  func   cmd      setup  fast    3.436   3.434   -1.9
sos_part  func   cmd      hold   slow    0.369   0.367   -1.5
sos_part  func   cmd      hold   fast    0.115   0.129   +14.0
sos_part  func   psum     setup  slow    2.799   2.796   -2.6
sos_part  func   psum     setup  fast    3.537   3.536   -1.0
sos_part  func   psum     hold   slow    0.371   0.373   +2.0
sos_part  func   psum     hold   fast    0.132   0.133   +1.0
sos_part  shift  scan     setup  slow    19.740  19.737  -2.7
sos_part  shift  scan     setup  fast    21.041  21.040  -1.7
sos_part  shift  scan     hold   slow    0.426   0.441   +14.9
sos_part  shift  scan     hold   fast    0.148   0.159   +11.6
sos_top   func   load     setup  slow    0.759   0.728   -31.2
sos_top   func   load     setup  fast    3.383   3.384   +0.9
sos_top   func   load     hold   slow    0.696   0.696   +0.6
sos_top   func   load     hold   fast    0.242   0.242   +0.2
sos_top   func   desc     setup  slow    1.960   1.962   +1.4
sos_top   func   desc     setup  fast    3.454   3.454   +0.9
sos_top   func   desc     hold   slow    0.598   0.600   +1.5
sos_top   func   desc     hold   fast    0.170   0.170   +0.9
sos_top   func   res      setup  slow    1.061   1.055   -6.3
sos_top   func   res      setup  fast    2.981   2.980   -1.0
sos_top   func   res      hold   slow    0.698   0.700   +1.6
sos_top   func   res      hold   fast    0.275   0.276   +0.6
sos_top   func   cfg      setup  slow    7.240   7.237   -2.8
sos_top   func   cfg      setup  fast    9.518   9.516   -1.5
sos_top   func   cfg      hold   slow    0.479   0.479   -0.7
sos_top   func   cfg      hold   fast    0.157   0.156   -0.8
sos_top   shift  scan     setup  slow    19.952  19.948  -3.8
sos_top   shift  scan     setup  fast    22.375  22.374  -1.7
sos_top   shift  scan     hold   slow    0.678   0.686   +7.4
sos_top   shift  scan     hold   fast    0.194   0.195   +0.9
========  =====  =======  =====  ======  ======  ======  ==========

The largest optimism is 18.5 ps in the hold of ``part_id`` at slow, 1.5 ps
inside the limit. That group is 13.8 to 20.4 ps off at both corners in both
checks, which was not traced further. The largest pessimism is
31.2 ps in the setup of the block's ``load`` group at slow. A model carries
each input's wire as a lumped pin capacitance, so the driving
``sg13g2_buf_4`` is slower into it than into the layout's resistive wire.
Every other pair lies within 15 ps.

Before this, the hand-off's parasitics and the partition's models came from
the router's own extraction, with 2 ohm cuts against sign-off's 20 and a net
capacitance about 8% higher. At 46b0451, 34 of the 40 pairs lay more than
20 ps from the layout on sign-off's parasitics, the models up to 81 ps
optimistic in hold.

Planted faults
--------------

``make handoff-models-planted`` copies the partition's slow model with the
late clock-to-output delay of ``psum_valid`` 10% long
(``tests/cases/model_scaled_arc.py``) and times it against the hand-off's own
parasitics. It must fail on the ``psum`` setup pair and no other, and does::

    make handoff-models-planted
    model_timing: sos_part func slow psum setup: model 2.560 ns, layout 2.799 ns, difference -238.4 ps
    model_timing: FAIL (1 of 8 pairs outside +20 and -50 ps or missing, 0 problems in the sessions)
    handoff-models-planted: PASS (the scaled arc is caught)

A partition model session given parasitics that hold a single net
(``tests/cases/model_truncated.spef``) stops without writing the model::

    HANDOFF_STEP=timing HANDOFF_NAME=sos_part HANDOFF_CORNER=slow \
        HANDOFF_SPEF=$PWD/tests/cases/model_truncated.spef ... scripts/handoff.tcl
    handoff: sos_part slow: 22259 drivers have no parasitics in model_truncated.spef, such as clk

The memory map is the section "Memories and the banked memory map" of the
design plan, from its title to the next title. A plan whose section has
another title (``tests/cases/model_plan_renamed_map.rst``) stops the
hand-off::

    make build/handoff/bad/memory_map.rst HANDOFF=build/handoff/bad HANDOFF_PLAN=tests/cases/model_plan_renamed_map.rst
    handoff: tests/cases/model_plan_renamed_map.rst has no section "Memories and the banked memory map"

Not done
--------

The typical corner and the models' slew and load limits are not compared,
and each group is judged by its worst path only, so a wrong arc behind a
better one of the same group goes unseen. The ``load`` group's pessimism
comes from the model's form and stays as long as the block's inputs are
modelled by their pin capacitance.
