Integration notes
=================

``sos_top`` is delivered as a hard block for the beamformer ASIC on IHP
SG13G2. Its ports, registers and transfer rules are in ``interface.rst``; this
page covers what the chip needs beyond them.

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``sos_top.gds``, with the four partitions merged in
   * - abstract
     - ``sos_top.lef``, TopMetal1 supply straps as pins, TopMetal2 free
   * - timing
     - ``sos_top_slow.lib``, ``sos_top_typ.lib``, ``sos_top_fast.lib``
   * - netlist
     - ``sos_top.v``, ``sos_part.v`` (the partition, used four times)
   * - parasitics
     - ``sos_top_{slow,typ,fast}.spef`` and ``sos_part_{slow,typ,fast}.spef``
   * - constraints
     - ``sos_top_func.sdc``, ``sos_top_shift.sdc``, which take the port
       budgets from the mean clock arrival through the sign-off command's
       helper (``/opt/signoff/sdc.tcl``), and ``sos_top_func.resolved.sdc``,
       ``sos_top_shift.resolved.sdc``, the same constraints written out on the
       layout with the reference pin that the helper chose at the slow
       corner, for tools without the helper
   * - partition abstracts
     - ``sos_part.lef`` (TopMetal1 open apart from its supply pins),
       ``sos_part_{slow,typ,fast}.lib``
   * - memory map
     - ``plan.rst``, "Memories and the banked memory map"
   * - list of files
     - ``manifest.txt``, with the size and SHA-256 of each file

Placement in the chip
---------------------

The channel data (``load_*``) and descriptor (``desc_*``) pins are on the west
edge, with ``load_data[127:0]`` beside the south band and
``load_data[255:128]`` beside the north band. The result (``res_*``) and the
register port (``reg_clk``, ``reg_rst_n``, ``cfg_*``) are on the east edge.
``clk``, ``rst_n`` and the test pins are on the south edge, ``clk`` at its
middle. The block routes signals up to TopMetal1; TopMetal2 belongs to the
chip and is free over the whole block. The supply pins are the block's
TopMetal1 straps, 3.0 um wide on a 38.88 um pitch, which the chip joins from
TopMetal2.

Clocks
------

``clk`` runs at 117.6 MHz (8.5 ns) and shares its tree with the channel
memory and the beamformer. The block's insertion delay from its ``clk`` pin to
every flop and SRAM is at most 5.1 ns at the slow corner, with a skew of at
most 0.7 ns, so the chip balances its other sinks against that figure.
``reg_clk`` runs at 50 MHz and is asynchronous to ``clk``. In scan shift both
clocks run at 25 MHz.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, in and out
   * - ``load_*``
     - ``clk``
     - 3.4 ns (the channel memory is an adjacent neighbour)
   * - ``desc_*``
     - ``clk``
     - 3.8 ns
   * - ``res_*``
     - ``clk``
     - 4.25 ns
   * - ``cfg_*``
     - ``reg_clk``
     - 9 ns
   * - ``scan_*``
     - shift clocks
     - 16 ns

Drivers are taken as ``sg13g2_buf_4`` and loads as 15 fF.

Window bases
------------

The channel memory sends a window base for each of the 64 channels in the
four header beats of every load, and the block uses each base as given. The
base of channel ``g`` should be one sample below the channel's least delay
over the region at the fastest speed, computed in real arithmetic:

``base(g) = floor(min over pixels of (dT + dR) * SCALE_min / 2^20) - 1``

Here ``dT`` and ``dR`` are the real transmit and receive distances in units of
1/256 mm, the channel lies at ``(2g - 63) * PITCH / 32`` and ``SCALE_min`` is
the smallest entry of the speed table. A base that would be negative is sent
as 0. The sample of margin absorbs the rounding of the block's integer delay
law and an error of up to 0.6 samples in the channel memory's own figure, so
the channel memory need not repeat the block's arithmetic. Bases taken as the
floor of the least delay, without that sample, clamp a few delays in most
ordinary regions.

A window holds 385 samples. A region is admissible when no channel's delays,
from its least delay at the fastest speed to its largest delay at the slowest
speed, span more than 381 samples, and with the bases above such a region
clamps no delay. A larger region is still processed, but its delays outside
the window are clamped to the window's edge and counted in ``CLAMP_COUNT``,
and its result carries the out-of-window flag. Both rules are derived in
``plan.rst``, "Admissible geometry".

Resets and start-up
-------------------

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
released through the block's own synchronizers. After a core reset the block
takes nothing until a descriptor arrives, so the channel memory and the
descriptor source must restart at a region boundary. The register port may be
used as soon as both resets are released. ``test_mode`` and ``scan_en`` must
be held low in functional use.

Test
----

The block has 24 scan chains: 16 in the partitions (four each), seven in the
top's core domain and one in its ``reg_clk`` domain, each at most about 1,000
flops. Shift holds ``scan_en`` and ``test_mode`` high. Every SRAM access is
disabled while ``scan_en`` is high, and the SRAMs' BIST ports are tied
inactive, so memory test is not offered through this block.

Power
-----

The static IR drop is budgeted at 1.5% per rail inside a partition and 1.5% in
the top, 3% for the block from its TopMetal1 pins. The chip's grid above the
block's pins is not part of that budget.
