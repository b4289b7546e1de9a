First placement of both levels
==============================

Both levels were taken through detailed placement from the netlists of the
first synthesis with the project's floorplan, pin, grid and scan hooks
(``make part-place`` and ``make top-place``, four threads; commit 1d049f8).
The top placed on the partition's abstract and timing views written from the
placed partition, so the partitions carried no clock insertion yet.

The partition placed at 52.95% utilization. Before the placement repair its
worst path was ``u_lane1.stage_channel[11][1]`` to ``window_position_q[7]``,
28 stages at -1.312 ns, where small gates drove long wires (a ``nand4_1`` into
67 fF at 1.2 ns slew). The repair sized and buffered those nets, and the worst
path afterwards was the SRAM read into the capture registers at +0.312 ns,
three to four stages from ``A_DOUT``.

The top's worst path before repair was ``u_seq.config_busy`` to
``u_regs.read_hold[0]``, 20 stages at -4.176 ns, about 1 mm of weakly driven
wire between the sequencer and the register file. A first run without band
assignment spread ``u_combine`` over the whole die and gave -6.7 ns. Holding
each cell in the band that its wiring points to during global placement, and
the placement repair, brought the top to +0.429 ns.

.. list-table::
   :header-rows: 1

   * - level
     - WNS before repair
     - TNS before repair
     - WNS after repair
     - routing estimate
   * - ``sos_part``
     - -1.312 ns
     - -17.98 ns
     - +0.312 ns
     - 16.1% used, no overflow, 81% at the tightest
   * - ``sos_top``
     - -4.176 ns
     - -161.3 ns
     - +0.429 ns
     - 33.8% used, 1,534 tracks over capacity, 108% over ``u_num_map``

Both levels meet the placed-timing goal (within 5% of the period). Open after
this run: the top's estimate overflows over the numerator map, and a trial
stock clock tree on the top gave 3.64 ns mean insertion (3.88 ns maximum),
which with the partition's 1.6 ns exceeds the 5.1 ns limit. The top needs its
own trunk up the central channel.

Timing-driven global placement
------------------------------

Both levels place without the placer's timing-driven mode
(``GPL_TIMING_DRIVEN = 0``). It was tried once at each level from commit
d23c58b, whose layouts equal those of 2c14e4a, in a clone of its own (run
tdp-1), and both levels were then routed and reported by the flow.

At the top the mode stops global placement: its resizing leaves the cells
that belong outside the bands' and the channel's regions without rows::

    [ERROR GPL-0303] Region top-level has no free row area for its instances.

At the partition it removed the port buffers of the four ``scan_out`` pins,
whose inputs the chain stitching after global placement takes over
(``FLW-0044 scan_out[0] is driven by no buffer``). With a buffer added in their
place the partition routed and closed, and the top was then built on its new
views with the mode off.

.. list-table::
   :header-rows: 1

   * - figure (flow's final report)
     - mode off (d23c58b)
     - mode on in the partition
   * - partition setup, slow corner
     - +0.569 ns
     - +0.610 ns
   * - partition hold, fast corner
     - +0.097 ns
     - +0.100 ns
   * - partition placed cells, cell area
     - 23,266, 382,053 um2
     - 23,154, 379,495 um2
   * - top setup, slow corner
     - +0.076 ns
     - -0.112 ns (register port input ``cfg_req``)
   * - top hold, fast corner
     - +0.108 ns
     - +0.106 ns

The partition gained 41 ps where it has half a nanosecond to spare, and the
top, whose placement follows from the partition's views, lost its margin on a
path that does not enter a partition. The mode therefore stays off at both
levels, and each configuration gives its reason beside the setting.
