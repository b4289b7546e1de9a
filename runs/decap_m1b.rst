Metal1 spacing with decap placed after routing
==============================================

The kit's decap cells fill their rows with Metal1. Each supply rail carries
plates toward the middle of the cell, where a filler cell has Metal1 on its
rails alone. Releases up to 1.3 held no decap, because decap placed after
routing was held to break rule M1.b, the minimum Metal1 space or notch of
0.18 um ("SG13G2 Layout Rules", Rev. 0.4, section 5.16 Metal1). No earlier
run record holds such a marker. Release 1.4 places the decap ahead of
detailed routing (``flow/scripts/decap.tcl``). The runs below place decap
after routing on release 1.3's routed partition and routed top, and check
them with the Metal1 rules of the kit's KLayout deck.

Decap cells
-----------

The cells' Metal1 was read from the kit's GDS. Both cells are 3.78 um high
with rails 0.44 um wide on the row edges, and their plates interleave in the
middle of the row.

.. list-table::
   :header-rows: 1

   * - cell
     - width (um)
     - Metal1 besides the rails
     - nearest to the left and right edge (um)
   * - ``sg13g2_decap_4``
     - 1.92
     - VSS plates up to 0.935 um at both ends and one to 1.805 um, VDD
       plates down to 2.22 um and one to 1.47 um
     - 0.130, 0.130
   * - ``sg13g2_decap_8``
     - 3.36
     - VSS plates up to 0.99 um at both ends, one to 1.03 um and two to 1.81 um,
       VDD plates down to 2.21 um and one 0.935 um wide to 1.475 um
     - 0.175, 0.155
   * - ``sg13g2_fill_1`` to ``sg13g2_fill_8``
     - 0.48 to 3.84
     - none
     - none

In the whole library the Metal1 nearest to a cell edge, rails aside, lies
0.105 um inside ``sg13g2_and2_1`` and ``sg13g2_and2_2`` (their left edge).
A decap cell beside any cell, in either orientation, therefore keeps at least
0.13 + 0.105 = 0.235 um of space, and two decap cells keep 0.26 um. A cell
cannot bring a decap plate under 0.18 um. Only Metal1 of the router in a
site that was empty while it routed can, and it must come within 0.05 um of
the edge of an ``sg13g2_decap_4`` or 0.025 um of an ``sg13g2_decap_8``.

Runs
----

The partition's runs checked the whole partition, 1845.12 by 997.92 um, and
the top's runs the whole top, 3828.0 by 2551.5 um, with the partition's GDS
merged in at its four places. The distances were measured by a short KLayout
script, not kept, from each decap's Metal1 (rails removed) to the nearest
Metal1 of another cell, of a Via1 landing and of any router wire. At the top
they cover the decap cells in the top's own rows, which are the bands and the
central channel. The decap inside the partitions of m1b-top-before is the
layout of m1b-before.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - decap cells (``_8``, ``_4``)
     - M1.b markers
     - other Metal1 markers
     - nearest cell shape
     - nearest Via1 landing
   * - m1b-rel13
     - release 1.3's partition (1e20822) as built
     - none
     - 0
     - 0
     - no decap
     - no decap
   * - m1b-after
     - m1b-rel13 with its fillers replaced after routing by the platform's
       stock filler list, decap cells included
     - 40,790 and 3,396
     - 0
     - 0
     - 0.235 um
     - 0.260 um
   * - m1b-before
     - release 1.4's partition (291a968 with ``SRAM_CLOCK_LEAD = 0.33``),
       decap placed before detailed routing
     - 36,499 and 3,181
     - 0
     - 0
     - 0.235 um
     - 0.260 um
   * - m1b-control
     - m1b-after with one ``sg13g2_decap_4`` moved 0.06 um toward its
       neighbour, in a window of 30 by 25 um around it
     - as m1b-after
     - 1
     - ``M1.a`` on the window's cut edges only
     - 0.175 um
     - not measured
   * - m1b-top-rel13
     - release 1.3's top (1e20822) as built
     - none
     - 0
     - 0
     - no decap
     - no decap
   * - m1b-top-after
     - m1b-top-rel13 with its fillers replaced after routing by the stock
       filler list, partitions as built
     - 81,594 and 3,969
     - 0
     - 0
     - 0.235 um
     - 0.260 um
   * - m1b-top-before
     - release 1.4's top, build t14o (after 291a968), decap placed before
       detailed routing at both levels
     - 31,760 and 3,144 in the top, 36,499 and 3,181 in each partition
     - 0
     - 0
     - 0.235 um
     - 0.260 um

The Metal1 table of m1b-after, as the deck reported it::

    Starting 5.16. Metal1 table
    Executing rule M1.a
    Executing rule M1.b
    Executing rule M1.e
    Executing rule M1.f
    Executing rule M1.g
    Executing rule M1.i
    KLayout DRC run for tables 'metal1' completed in 128.07 seconds
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The Metal1 table of m1b-top-after::

    Executing rule M1.b
    ...
    KLayout DRC run for tables 'metal1' completed in 339.25 seconds
    KLayout DRC Check Passed: No DRC violations detected in the layout.

m1b-control shows that the deck finds the fault where it exists::

    Violated rules are : {'M1.b', 'M1.a'}
    M1.b edge-pair: (1426.185,683.22;1426.185,683.775)|(1426.01,683.817;1426.01,683.245)

Cause
-----

The failure did not reproduce. The router takes signals on Metal2 to Metal5,
so its only Metal1 in the partition is the landing of each Via1 on a cell
pin, 0.29 by 0.21 um in either orientation (76,032 of them: 46,378 ``Via1_YY``, 29,652
``Via1_XY`` and 2 ``Via1_s``). In release 1.3's routed partition none of
them reaches a site that a filler holds (0 um2 of overlap). The nearest lies
0.13 um inside its own cell, ``sg13g2_xor2_1`` ``_24757_``, and
with ``sg13g2_decap_4`` ``FILLER_153_2257`` placed beside it 0.26 um remain.
The nearest cell pair is ``sg13g2_decap_4`` ``FILLER_179_2957`` beside
``sg13g2_and2_1`` ``_24446_`` at 0.235 um, the figure that the library
sets. Decap placed after routing is thus clean on this layout only because
the router keeps its landings within the pin shapes, and nothing in the flow
holds it to that.

Placed before detailed routing, the decap plates are shapes of the VDD and
VSS nets that the router must keep its own Metal1 clear of by the spacing
rules of the technology LEF, so the result no longer rests on how the router
reaches a pin. Both kinds are clean that way in m1b-before, with the same
nearest distances as after routing, so neither kind is left out.

The top gives the same result. Its router also starts at Metal2 and drew no
Metal1 wire. The top cell's own Metal1 is the 1,838 row rails alone, in
m1b-top-after and m1b-top-before alike. Neither kind of macro draws the
router onto Metal1, because the partition's signal pins are on Metal2 and
the score maps' pins on Metal2 and Metal4, with Metal1 only in their
obstruction. The router's Metal1 is thus again the Via1 landings (75,566 in
m1b-top-after). None of them covers a site that a filler holds, and the
nearest lies 0.13 um from such a site. The grid's 13,905 Via1 stacks stand
on the rails.

The nearest pairs are of the same cells as in the partition. In
m1b-top-after ``sg13g2_decap_4`` ``FILLER_83_3044`` lies 0.235 um from
``sg13g2_and2_1`` ``_16392_``, and ``FILLER_55_1400`` 0.26 um from the Via1
landing of ``sg13g2_xor2_1`` ``_15570_``. In m1b-top-before ``DECAP_5578``
beside ``_15537_`` and ``DECAP_6987`` beside ``_14342_`` give the same
figures. The top's decap cells keep at least 2.08 um from a partition's
outline, inside which the partition's Metal1 starts 3.56 um in, and 12.3 um
from a score map, so the macros' edges add no closer case.

Commands
--------

The partition was taken from the flow's ``6_final.odb`` of release 1.3 and
run through the flow with the project's ``OPENROAD_EXE`` and four threads,
from a checkout of 1e20822::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/sos_part/config.mk WORK_HOME=WORK \
        PLATFORM_DIR=build/tech/ihp-sg13g2 OPENROAD_EXE=... NUM_CORES=4 \
        run RUN_SCRIPT=flow/scripts/decap_after_route.tcl RUN_LOG_NAME_STEM=decap_after_route \
        LAYOUT_SOURCE=6_final.odb DEF_TARGET=WORK/results/ihp-sg13g2/sos_part/base/6_final.def
    make -f $FLOW_HOME/Makefile ... do-klayout_tech do-klayout do-gds-merged
    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=6_1_merged.gds --table=metal1 --mp=2 --run_mode=deep \
        --no_density --disable_extra_rules --run_dir=DIR

The deck takes its thread count from ``--density_thr``, not from ``--mp``,
and defaults to every core, so the partition's checks ran on 15 threads. The
top's ran on four, with ``--mp=1 --density_thr=4``, and each took under six
minutes on the whole top (339 s for m1b-top-after), so no windows were
needed. The top ran the same script from a checkout of 1e20822 with its own
configuration, so the merge also took the partition's GDS from
``build/sos_part/views/sos_part.gds``::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/sos_top/config.mk WORK_HOME=WORK \
        PLATFORM_DIR=build/tech/ihp-sg13g2 PART_VIEWS=build/sos_part/views \
        OPENROAD_EXE=... NUM_CORES=4 \
        run RUN_SCRIPT=flow/scripts/decap_after_route.tcl RUN_LOG_NAME_STEM=decap_after_route \
        LAYOUT_SOURCE=6_final.odb DEF_TARGET=WORK/results/ihp-sg13g2/sos_top/base/6_final.def

``flow/scripts/decap_after_route.tcl`` removes the fillers with
``remove_fillers`` and fills the rows again with ``filler_placement`` and the
platform's stock list (``sg13g2_fill_1``, ``sg13g2_fill_2``,
``sg13g2_decap_4``, ``sg13g2_decap_8``), widest first, which added 4,691
``sg13g2_fill_1`` and 4,008 ``sg13g2_fill_2`` to the decap cells in the
partition, and 5,325 ``sg13g2_fill_1`` and 4,764 ``sg13g2_fill_2`` in the
top (95,652 cells, where the top as built held 86,725 fillers). The GDS
merge is the flow's own, with the kit's cell and SRAM GDS. m1b-rel13,
m1b-before, m1b-top-rel13 and m1b-top-before read the flow's ``6_final.gds``
of their builds.

Not checked
-----------

Only the deck's Metal1 table ran, without the extra rules and density, and
no LVS ran on m1b-after or m1b-top-after. m1b-top-after kept release 1.3's
partitions as built, so no layout held decap placed after routing at both
levels at once, although each level was checked that way on its own. The
control with a moved decap cell ran on the partition only. No router setting
that puts Metal1 wires in empty sites was tried, so the way M1.b would arise
rests on the cells' layout and on m1b-control, not on a marker left by the
router.
