DRC with the kit's extra rules
==============================

The sign-off command runs the kit's KLayout deck, main and extra rules, on
the partition in every whole run. On the top it leaves the extra rules out
(``[decks] extra_rules = false`` in ``signoff/sos_top.toml``), as the command
allows above 10,000 cells, since on this die they alone take most of an hour.
``make drc-full-top`` runs the top's DRC once with them: it writes a copy of
the top's configuration with ``extra_rules = true`` into the build folder and
runs ``signoff run COPY --only drc`` into a folder of its own. It reads the
partition's sign-off report of the same build for the partition's own DRC and
LVS, so it runs after a whole sign-off run of the partition.

Runs
----

.. list-table::
   :header-rows: 1

   * - level
     - commit, run
     - rules
     - time
     - markers
   * - ``sos_part``
     - 49c4c95, whole sign-off run clean-3 (the partition of 2c14e4a)
     - 862 (main and extra)
     - 1,394 s
     - 0
   * - ``sos_part``
     - 13a123a, whole sign-off run clean-4
     - 862 (main and extra)
     - 1,462 s
     - 0
   * - ``sos_top``
     - 49c4c95, ``make drc-full-top`` in the clone of clean-3
     - 862 (main and extra)
     - 2,555 s, beside another sign-off run
     - 0
   * - ``sos_top_eco``
     - 114e456, the commands of ``make drc-full-top`` (release 1.1) on the
       build of the release run, with eight threads
     - 862 (main and extra)
     - 1,975 s
     - 0
   * - ``sos_top``
     - 8327919 (release 1.2.1), ``make drc-full-top`` on the release run's
       build, with four threads
     - 862 (main and extra)
     - 2,153 s
     - 0 counted; one ``M4.d`` marker inside ``u_part3``, from the
       command's cut of the black box
   * - ``sos_part``
     - 5fb2d46, whole sign-off run rec-part (the partition of 1e20822,
       release 1.3)
     - 862 (main and extra)
     - 1,328 s
     - 0
   * - ``sos_top``
     - 1e20822 (release 1.3), ``make drc-full-top`` on the release run's
       build, with four threads
     - 862 (main and extra)
     - 2,143 s
     - 0, and no marker in any deck's file
   * - ``sos_part``
     - ce3e97c, whole sign-off run rec-part14 (the partition of release
       1.4)
     - 862 (main and extra)
     - 1,503 s
     - 0
   * - ``sos_top``
     - a6af7a4, ``make drc-full-top`` on the first release run's build of
       release 1.4, with four threads
     - 862 (main and extra)
     - 2,212 s
     - 0, and no marker in any deck's file

The top's run::

    PASS  drc          3 of 3 items passed, 2555 s
            note: black boxes, not checked inside: sos_part (passed in build/signoff/sos_part/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    drc-full-top: PARTIAL

``PARTIAL`` is the command's verdict for a run limited by ``--only``; the DRC
check itself passed, with the GDS held to the database (no missing shape, no
differing cell). No marker had to be fixed, so no second run was needed.

The top of 49c4c95 differs from the released top only by the ECO of
13a123a, which gives one wide clock net of the south band a second driver and
reroutes the nets that the ECO touches. The extra rules were not run again on
that layout; the release run checks it with the main rules.

Release 1.1
-----------

A release leaves the kit's extra rules out at both levels, so the ECO'd top
of release 1.1 had them run once on the release run's build of 114e456, on
2026-12-20 from 20:48 to 21:21: the copy of ``signoff/sos_top_eco.toml`` with
``extra_rules = true`` and ``signoff run COPY --only drc``, as ``make
drc-full-top`` runs them for release 1.1::

    PASS  drc          3 of 3 items passed, 1975 s
            note: black boxes, not checked inside: sos_part (passed in build/signoff/sos_part/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The partition of release 1.1 is release 1.0's, whose extra rules ran in its
plain sign-off runs.

Release 1.2.1
-------------

The top's layout has changed since release 1.1, so ``make drc-full-top`` ran
on release 1.2.1's release build (commit 8327919, the build folder of its
release run, from a clone of that commit) with four threads, on 2026-12-21
from 07:13 to 07:49::

    PASS  drc          3 of 3 items passed, 2153 s
            note: black boxes, not checked inside: sos_part (passed in build/signoff/sos_part/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    drc-full-top: PARTIAL

The command counted no violation, but one of the extra decks' marker files
holds one marker, which it leaves out because it lies inside a black box:

.. list-table::
   :header-rows: 1

   * - rule
     - place (um, top frame)
     - shape
   * - ``M4.d``, minimum Metal4 area 0.144 um2
     - 2400.375 to 2400.585, 2416.735 to 2417.025
     - a Metal4 via landing of 0.061 um2

The place lies inside ``u_part3`` (placed ``S`` at 1944.0, 1419.8), 0.84 um
from its port edge, at the via stack from its Metal5 wire down to the
Metal2 pin ``psum_s1[1]``. In the partition's own GDS the landing joins a
Metal4 wire 0.52 um long, so the shape is well above the minimum area, and
the partition's own run of the same 862 rules found no marker (run z16).
The command checks a black box only in a thin ring at its edge, and its
layout for the deck (``drc/checked.gds``) holds the landing but not the wire,
0.1 um farther in. The marker therefore comes from that cut and not from
the layout, and nothing in the layout was changed for it.

Release 1.3
-----------

``make drc-full-top`` ran on release 1.3's release build (commit 1e20822,
the build folder of its release run) with four threads, beside CI and the
hand-off, on 2026-12-21 from 10:17 to 10:53::

    PASS  drc          3 of 3 items passed, 2143 s
            note: black boxes, not checked inside: sos_part (passed in build/signoff/sos_part/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    drc-full-top: PARTIAL

None of the decks' marker files holds a marker, so nothing had to be fixed,
at the partitions' edges or elsewhere. The partition's own run of the same rules, a
whole sign-off run of the same layout (run rec-part, byte for byte the
release's partition), found no marker either.

Not checked
-----------

The density rules ran in neither deck, since the block carries no metal fill
(``doc/integration.rst``, "Metal fill"). The SRAMs are the kit's black boxes
to both decks.

Release 1.4
-----------

Release 1.4 adds spare and decap cells at both levels. ``make drc-full-top``
ran with four threads on the build of the first release run of release 1.4
(commit a6af7a4), whose routed DEFs equal those of the release run of
7cc4aa9 byte for byte, on 2026-12-21::

    PASS  drc          3 of 3 items passed, 2212 s
            note: black boxes, not checked inside: sos_part (passed in build/signoff/sos_part/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    drc-full-top: PARTIAL

None of the nine decks' marker files holds a marker. The partition's extra
rules ran in its whole sign-off run rec-part14 with no marker.


Release 1.4.1
-------------

Release 1.4.1 lays the top out anew. ``make drc-full-top`` ran with four
threads on the build of its release run (commit 24055d7) on 2026-12-22::

    PASS  drc          3 of 3 items passed, 1658 s
            note: black boxes, not checked inside: sos_part (passed in build/signoff/sos_part/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    drc-full-top: PARTIAL

None of the nine decks' marker files holds a marker. The partition is
release 1.4's, whose extra rules ran in rec-part14 with no marker.
