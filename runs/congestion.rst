Global route congestion of the top
==================================

The top's global route of the signed-off layout (clean-2, 2c14e4a) ended
1,617 tracks over the adjusted capacity of its layers, none over the raw
tracks, and detailed routing was clean. The picture shows where, for that
layout (left) and for commit 49c4c95 (right): red marks vertical overflow,
blue horizontal, darker for more tracks, over the partitions (light grey) and
the score maps (dark grey).

.. image:: sos_top_congestion.png
   :width: 760

It was drawn by ``scripts/congestion_map.py`` from each build's
``congestion.rpt`` and ``6_final.def`` (``make top-congestion-picture`` draws
the current build's alone)::

    scripts/congestion_map.py --def BEFORE/6_final.def --report BEFORE/congestion.rpt \
        --def AFTER/6_final.def --report AFTER/congestion.rpt \
        --lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef sos_part.lef --png runs/sos_top_congestion.png

Cause
-----

All but 18 of the 1,617 tracks were vertical, and all of those lay in the
central channel, on every gcell column from x = 1,879 to 1,944 um and along
its whole height, most at the middle and at the mouths. By layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          276523         65188           23.57%             0 /  5 / 1392
    Metal3          437404        160026           36.59%             1 /  0 / 13
    Metal4          520899         79981           15.35%             0 /  1 / 158
    Metal5          590245        178355           30.22%             1 /  0 /  5
    TopMetal1       121785          6268            5.15%             0 /  1 / 49
    Total          1946856        489818           25.16%             2 /  7 / 1617

The channel is 60 um wide and carries 153 vertical nets at mid-height (the
command bus, the upper row sums, the upper partitions' reset and scan, and
the clock trunk), split by their repeaters. The partitions close Metal1 to
Metal5 on either side, so these nets have Metal2, Metal4 and TopMetal1 of the
channel alone: 17 to 25 tracks a gcell after the adjustments, against a
demand of about 25. The top kept 45% of Metal2 in reserve everywhere
(``set_global_routing_layer_adjustment Metal2 0.45``), a reserve meant for pin
access in the bands' dense logic. In the channel the only cells are
repeaters and trunk buffers, so that reserve stood empty, which is why
detailed routing found room.

The pin spread at the score maps and in the bands accounted for the 18
horizontal tracks only, and no band was short of tracks, so neither the pins
nor the band height was changed.

Fix
---

Commit 49c4c95 sets Metal2's layer adjustment to 0.2 and adds region
adjustments of 0.3125 over the rest of the die, so that outside the channel
Metal2 keeps 0.45 of its tracks in reserve as before (the region factor acts
on top of the layer's). The channel's own stretch reaches 72 um into each
band, where its nets fan out. The reason stands beside the setting in
``flow/scripts/top_global_route.tcl``. The same commit takes out the 476
diodes that stood beside every gate that a partition drives, since the
partition's abstract states its pins' antenna areas (``runs/antenna.rst``).

Before the fix was taken into the flow, the adjustments were tried on the
routed top's tree database in global routing alone (4_cts.odb of 2c14e4a,
without the stage's repairs): 2,196 tracks over with 0.45 everywhere, 1,899
with the channel at 0.3, 123 at 0.2 and 117 at 0.1, and 60 to 72 with the
mouths included.

.. list-table::
   :header-rows: 1

   * - figure (flow reports)
     - 2c14e4a
     - 49c4c95
   * - global route overflow, tracks over the adjusted capacity
     - 1,617 (Metal2 1,392, Metal4 158, TopMetal1 49, Metal3 13, Metal5 5)
     - 150 (Metal2 106, Metal4 25, TopMetal1 10, Metal3 7, Metal5 2)
   * - tightest gcell
     - 111% at (1,915, 331) um
     - 121% at (1,915, 346) um
   * - detailed routing violations
     - 0
     - 0
   * - top setup, slow corner
     - +0.076 ns
     - +0.167 ns
   * - top hold, fast corner
     - +0.108 ns
     - +0.105 ns
   * - top placed cells
     - 23,271
     - 22,987

What is left
------------

The 150 tracks left are vertical, at the channel's south mouth (y = 300 to
400 um, 70 tracks) and at its middle (y = 1,150 to 1,400 um, 60 tracks), where
the repeaters of the 2,100 um nets and the trunk's climbing stage stand
together, and a few near the score maps. All have free raw tracks, and
detailed routing ends with no violation. Routing the channel's nets over the
partitions on TopMetal1 or spreading the middle repeaters would take the
rest; neither was tried.
