Global route overflow of the top
================================

Release 1.2's top (commit a1bbd76) ends its global route 43 tracks over the
adjusted capacity (Metal2 36, Metal5 4, Metal3 3), none over the raw tracks,
and detailed routing is clean. The overflow sits in the gcell rows at the
central channel's south mouth (y = 345.6 to 374.4 um), about three tracks a
gcell, with a few Metal3 tracks above the east score map's inner end. The
tightest area, (1,900.8, 345.6) to (1,929.6, 374.4) um, is filled to 121% of
what detailed routing can take::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          270063         59878           22.17%             0 /  3 / 36
    Metal3          476482        161807           33.96%             1 /  0 /  3
    Metal5          590245        174510           29.57%             1 /  0 /  4

The runs below were built with ``make part-views top-route`` in a
build folder of their own from a1bbd76's scripts, with trial changes, and
judged at the top's global route (``5_1_grt.log``, ``congestion.rpt`` and the
route guides). The partition's views stayed byte for byte release 1.2's in
every run. Run o0 reproduces the release figure exactly.

Cause
-----

The route guides of o0 show 258 nets crossing the partitions' south edge
inside the 60 um channel, against 188 at the channel's mid-height. Every net
that leaves the channel southward must cross that line on Metal2, Metal4 or
TopMetal1, because the partitions close Metal1 to Metal5 on both sides, and
the eight gcell columns carry 20 to 31 tracks each after the adjustments.

Some 50 of the 258 are not channel nets. They are nets along the top of the
south band, between the band's west and east halves, whose repeaters repair
had placed at the channel's end. The channel's exclusive region takes every
buffer whose box touches the channel, so the legalizer moved these repeaters
into the channel's first two rows (y = 362.9 to 370.4 um), and each such net
now climbed into the channel and came down again. In o0, 48 cells stood in
those two rows, against none in the 50 um of band straight below them.

Attempts
--------

**1. Turn repeaters at the south mouth (run o1, not kept).** Each net that
runs up the channel from the south band got a repeater in the band beside the
mouth, on the side of its band pins, in columns 4 um apart and rows below the
partitions' edge, so that it turns east or west at a place set by the script.
Repeaters already within 60 um of the mouth were moved there (16), the other
nets got a new buffer (182). The turn does not change how many nets cross
the partitions' edge, which rose to 278, and the new cells crowded the band
rows below it. The route ended 129 tracks over, at the same place (131% in
the tightest area).

**2. Long nets over the partitions on TopMetal1 (runs o2a to o2d, not
kept).** The partition's abstract obstructs Metal1 to Metal5 over its whole
outline and has nothing on TopMetal1 but the supply pins, 3.0 um straps of
VDD and VSS on a 38.88 um pitch, which the top's own straps cover. About
26 um of every pitch is free at the layer's spacing, room for some 750 wires
over the two columns of partitions, so the abstract needed no change. In o0
the router used TopMetal1 over a partition for 7 nets only (1.9% of the
layer), because the long nets between the bands were split by repeaters in
the channel.

The channel held 165 repeater chains from band to band, 155 of them of buffers
or of an even count of inverters (305 cells). A script took these chains out
ahead of the first global route and held their nets from repair until that
route had chosen their way:

.. list-table::
   :header-rows: 1

   * - run
     - chains after the first route
     - over the partitions
     - tracks over
   * - o2a
     - buffered again by repair
     - 21
     - 32 (Metal2 29, Metal3 2, Metal5 1)
   * - o2b
     - held from repair for the whole stage
     - 33
     - 34 (Metal2 30, Metal3 3, Metal5 1)
   * - o2c
     - as o2b, with the router's own per-net layer range set to Metal5 and
       TopMetal1
     - 52
     - 10 (Metal3 8, Metal5 2)
   * - o2d
     - held only where routed over a partition, the rest buffered again
     - 26
     - 28 (Metal2 22, Metal3 5, Metal5 1)

The router kept to the per-net layer range for about a third of the nets
only, and 103 of the 155 still ran the channel on Metal2 and Metal4 without
a repeater. Together with attempt 3 the stage ended 10 tracks over (run
o23), and 4 where the held nets were released right after the first route
(run o23r). The routed tops of both runs failed the 0.3 pF load limit at the
slow corner on 6 and 8 nets apart from the score maps' read data, against one
in o0, up to 0.51 pF on a net left unbuffered from band to band. Setup was
+0.149 ns in o23 and missed by 0.063 ns in o23r. A band-to-band net over the
partitions is at least 2,056 um of TopMetal1, which the technology LEF alone
puts at 0.23 pF, so such a net needs a repeater halfway. The channel is the
only place with rows at that height, and nets that repair buffered there ran
the channel again.

**3. Band repeaters kept out of the channel (run o3, best, not kept).** A
trial change of ``flow/scripts/top_channel.tcl`` made the channel's region
leave out a buffer or inverter whose nets have all their other pins in the
bands.
Such repeaters are legalized in the band, and the nets along the band pass
under the mouth. The crossings at the partitions' edge fell from 258 to 205,
the repeaters held in the channel from 511 to 498, and the route ended 28
tracks over.

Best variant
------------

Run o3 ends its global route with 28 tracks over on 22 gcell edges, all
but one of them at the channel's mouths (12 south, 7 north) and at
mid-height (2), and one above the east score map. The tightest area is now
at the north mouth, (1,915.2, 2,404.8) to (1,944.0, 2,433.6) um, at 114%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          270063         71787           26.58%             0 /  2 / 23
    Metal3          476482        164478           34.52%             1 /  0 /  4
    Metal4          522844         71363           13.65%             0 /  0 /  0
    Metal5          590245        172671           29.25%             1 /  0 /  1

Note that the router of o0 had taken closer tracks on the upper layers as a
last resort for an overfull die, which raised Metal4's resource to 597,673,
and the router of o3 did not need them. The 28 tracks of o3 are counted
against the smaller capacity.

.. list-table::
   :header-rows: 1

   * - figure (flow reports)
     - o0 (a1bbd76)
     - o3
   * - global route, tracks over the adjusted capacity
     - 43 (Metal2 36, Metal5 4, Metal3 3)
     - 28 (Metal2 23, Metal3 4, Metal5 1)
   * - tightest area
     - 121%, south mouth
     - 114%, north mouth
   * - nets across the partitions' south edge in the channel
     - 258
     - 205
   * - detailed routing violations
     - 0
     - 0
   * - setup, slow corner
     - +0.034 ns
     - +0.050 ns
   * - hold, fast corner
     - +0.070 ns
     - +0.083 ns
   * - slew and load misses apart from the score maps' read data, slow
     - 2, 1
     - 0, 1
   * - flat insertion and skew, slow corner
     - 2.991, 0.432 ns
     - 3.064, 0.461 ns
   * - placed cells, fillers apart
     - 21,300
     - 21,880
   * - cell area
     - 489,814 um2
     - 493,248 um2

The o0 column is release 1.2's release build,
whose global route o0 matches track for track. Most of the 580 more cells
of o3 are timing buffers (2,498 against 2,096) and hold cells (1,203 against
1,036). Their cause was not traced further, and the top stays just under its
goal of 21,900 placed cells.

Not kept
--------

Run o3 was judged on release 1.2's clock tree. Built again on the clock
line-up of release 1.2.1 (run o3k, the change on commit 4730447), the
same change ended the global
route 275 tracks over, against 43 without it on the same commit (run k10),
and its south band's latest register trailed the band's mean by 0.255 ns, so
that the build stopped at the clock budget. The band repeaters that it keeps
out of the channel stand where the score maps' taps and the turn of the
band's own nets already crowd the band under the mouth. With o3's 580 more
cells and no margin on setup besides, the change is not kept. Release 1.2.1
keeps release 1.2's channel rules, and its release record gives its
overflow.

What limits it
--------------

The channel carries about 190 nets from band to band at every height, which
leaves each mouth a few tracks short wherever the cells at its ends add pins.
Only routing some of these nets over the partitions frees the channel, and
that needs a repeater at mid-height that the router can reach without
entering the channel, such as rows in the row channels between the
partitions, which the floorplan keeps free of cells. This was not tried.

Not checked
-----------

Sign-off was not run on o3. Its setup of +0.050 ns in the flow is the margin
that the flow must keep, with no spare.
