Integration notes
=================

``sos_top`` is delivered as a hard block for the beamformer ASIC on IHP
SG13G2. Its ports, registers and transfer rules are given in the Dibrugarh-SOS
interface specification, and this page covers what the chip needs beyond
them. Release 1.1 is release 1.0 with the ``SPEED_MASK`` register, added as
an ECO on 1.0's routed top. Figures marked 1.1 are of the release run of
release 1.1 (``runs/release_1_1.rst``); the others are of release 1.0's
layout of commit 13a123a (sign-off run clean-4), unless they name the layout
of 2c14e4a, whose partitions equal the released ones and whose top differs in
its routing. Release 1.2 (commit a1bbd76) implements release 1.1's function
in a full layout of the block, and release 1.2.1 (commit 8327919) is release
1.2 with the top's clock lined up anew. Release 1.3 is the block's 125 MHz
grade, laid out anew at both levels at 8.0 ns with the same function,
outline, pins and pin order, so a chip floorplan of release 1.2.1 takes it
unchanged. Release 1.4 is release 1.3 with spare cells and decap cells at
both levels, laid out anew on the same function, grade, outline, pins and
pin order, so the same floorplan takes it too. Release 1.4.1 (commit
24055d7) is release 1.4 with the register port mended at a core reset. Its
partition layout and views are release 1.4's, and its top is laid out anew
on the same outline, pins and pin order. ``make handoff`` at a release's
commit writes the views of that release's layout. The clock insertion and
power below are release 1.4.1's.

Release 1.1
-----------

The ECO keeps release 1.0's ports, pin shapes, pin order, outline and every
placed cell, and the partitions, their views and their GDS are those of
release 1.0. The block's abstract therefore has the same pins and
obstructions, and a chip floorplan of release 1.0 holds. What changes:

- the GDS, the netlist, the timing models and the SPEF of the top, which
  ``make handoff`` of commit 114e456 writes from the ECO'd layout;
- the register map: ``SPEED_MASK`` at 0x001C (reset 0xFFFF by the core reset
  only) and ``ID`` 0x534F5302; a release 1.0 block reads 0x534F5301 and 0 at
  0x001C, so software can tell the two apart;
- 236 cells in the south band, among them 49 scan registers in the existing
  chain ``scan_in[17]`` to ``scan_out[17]``, which now holds 735 flops (a
  tester's pattern set must be regenerated for it);
- the timing margins: +0.039 ns of setup at the slow corner and +0.078 ns of
  hold at the fast corner, flat through the partitions (1.1), against
  +0.096 ns and +0.085 ns in release 1.0;
- the clock insertion (table below, 1.1) and the sign-off power, 154.23 mW
  against 154.19 mW (1.1).

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``sos_top.gds``, with the four partitions merged in, spare and decap
       cells at both levels
   * - abstract
     - ``sos_top.lef``, TopMetal1 supply straps as pins, TopMetal2 free,
       antenna areas on the signal pins
   * - timing
     - ``sos_top_slow.lib``, ``sos_top_typ.lib``, ``sos_top_fast.lib``
   * - netlist
     - ``sos_top.v``, ``sos_part.v`` (the partition, used four times)
   * - parasitics
     - ``sos_top_{slow,typ,fast}.spef`` and ``sos_part_{slow,typ,fast}.spef``,
       the sign-off command's extraction of the final layouts
   * - constraints
     - ``sos_top_func.sdc``, ``sos_top_shift.sdc``, which take the port
       budgets from the mean clock arrival through the sign-off command's
       helper (``/opt/signoff/sdc.tcl``), and ``sos_top_func.resolved.sdc``,
       ``sos_top_shift.resolved.sdc``, the same constraints written out on the
       layout with the reference pin that the helper chose at the slow
       corner, for tools without the helper
   * - partition abstracts
     - ``sos_part.lef`` (TopMetal1 open apart from its supply pins, antenna
       areas on the signal pins), ``sos_part_{slow,typ,fast}.lib``
   * - spare cells
     - ``sos_part_spares.csv``, ``sos_top_spares.csv``, each spare with its
       kind, cluster, place, orientation and input nets (section "Spare
       cells")
   * - memory map
     - ``memory_map.rst``, the section "Memories and the banked memory map"
       of the design plan
   * - list of files
     - ``manifest.txt``, with the size and SHA-256 of each file

Placement in the chip
---------------------

The channel data (``load_*``) and descriptor (``desc_*``) pins are on the west
edge, with ``load_data[127:0]`` beside the south band and
``load_data[255:128]`` beside the north band. The result (``res_*``) and the
register port (``reg_clk``, ``reg_rst_n``, ``cfg_*``) are on the east edge.
``clk``, ``rst_n`` and the test pins are on the south edge, ``clk`` at its
middle. The block routes signals up to TopMetal1, and TopMetal2 belongs to
the chip and is free over the whole block. The supply pins are the block's
TopMetal1 straps, 3.0 um wide on a 38.88 um pitch, which the chip joins from
TopMetal2.

Clocks
------

``clk`` runs at 125 MHz (8.0 ns) in release 1.3, the block's 125 MHz grade,
and at 117.6 MHz (8.5 ns) in releases up to 1.2.1. Both grades have the same
outline, pins and pin order, so a chip can take either. ``clk`` shares its
tree with the channel memory and the beamformer. The block's insertion delay
from its ``clk`` pin to every flop and SRAM is at most 4.8 ns at the slow
corner, with a skew of at most 0.66 ns (5.1 and 0.7 ns for the 117.6 MHz
grade), and the chip balances its other sinks against the measured insertion
below. ``reg_clk`` runs at 50 MHz and is asynchronous to ``clk``.

Clock insertion
---------------

The insertion below runs from the block's clock pins to every flop and SRAM
clock pin, flat through the four partitions, on the sign-off parasitics of
both levels of release 1.4.1's layout (builds p14o and t141, which the
release run of 1.4.1 rebuilt, with the top lined up on the fixed aims of the
design plan's clock budget for the 125 MHz grade). A sink's arrival is the mean of its
early and late arrival under the 5% derate, with the pin driven by
``sg13g2_buf_4``. Clock gates are not counted as sinks.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - least (ns)
     - most (ns)
     - skew (ns)
   * - ``clk``
     - slow
     - 17,348
     - 2.593
     - 3.120
     - 0.527
   * - ``clk``
     - fast
     - 17,348
     - 1.121
     - 1.368
     - 0.248
   * - ``reg_clk``
     - slow
     - 74
     - 1.244
     - 1.299
     - 0.055
   * - ``reg_clk``
     - fast
     - 74
     - 0.542
     - 0.600
     - 0.059

The least and most arrivals of each corner are named in the flat clock
check's log (``make check-clock``). The SRAMs are clocked ahead of the flops
around them on purpose (design plan, section "Clock tree"). The sinks
include the spare flops. Against release 1.4, at the slow corner, the
earliest sink arrives 0.005 ns sooner and the latest 0.016 ns later, since
the top was laid out anew. In release 1.0
the most was 2.966 ns at a flop of the top's divider, with the flops alone
spreading from 2.690 ns, and 1.341 ns at the fast corner.

The block's Liberty is written from the routed layout on the handed-off
parasitics in one session per corner, from the layout's constraints without
their driving cells, with the
clocks propagated through the block's tree and the source latency of every
clock set to zero. Each setup, hold and clock-to-output arc of a port is
therefore measured from the ``clk`` or ``reg_clk`` pin and already holds the
insertion to the register behind that port. The chip times the block from
the clock as it arrives at these pins and must add no further latency for
the block. ``make handoff`` holds each port group's worst setup and hold slack
through the models (load, descriptor, result, register port, scan, and the
partition's groups) to the layout's on the same parasitics, at the slow and
fast corners: a model may be at most 20 ps optimistic and 50 ps pessimistic.

The clock pins also carry ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs. On ``clk`` they count the top's registers and score maps alone, not the
flops inside the partitions, whose insertion only the partition model's arcs
hold. On the layout of 2c14e4a, at the slow corner, they gave 2.33 to 2.84 ns
at a sharp edge and 2.42 to 2.93 ns at a 0.17 ns edge, against 2.967 ns flat. The chip therefore balances
against the flat figures in the table above, since a tree balanced against
these arcs would clock the partitions' flops up to 0.13 ns late against its
other sinks.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, in and out, 125 MHz grade
     - 117.6 MHz grade
   * - ``load_*``
     - ``clk``
     - 3.2 ns (the channel memory is an adjacent neighbour)
     - 3.4 ns
   * - ``desc_*``
     - ``clk``
     - 3.6 ns
     - 3.8 ns
   * - ``res_*``
     - ``clk``
     - 4.0 ns
     - 4.25 ns
   * - ``cfg_*``
     - ``reg_clk``
     - 9 ns
     - 9 ns
   * - ``scan_*``
     - shift clocks
     - 16 ns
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
and its result carries the out-of-window flag. Both rules are derived in the
design plan, section "Admissible geometry".

Reset sequence
--------------

``rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously,
so the flops behind it are reset as soon as the pin falls, with no clock, and
released through two-flop synchronizers on its clock.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - input
     - clock
     - releases
   * - ``u_reset_sync``
     - ``rst_n``
     - ``clk``
     - the top's core domain, with the configuration registers
   * - ``u_partP/u_reset_sync``
     - the top's synchronized core reset
     - ``clk``
     - partition ``P``, two cycles after the top
   * - ``u_regs/u_port_reset``
     - ``reg_rst_n``
     - ``reg_clk``
     - the register port's handshake
   * - ``u_regs/u_request_reset``
     - ``rst_n`` and ``reg_rst_n``, either low
     - ``reg_clk``
     - the request that the port passes to the core, and the rise of
       ``cfg_ack``

From power-up both resets are held low, with ``test_mode`` and ``scan_en`` low
as in all functional use, until ``clk`` and ``reg_clk`` run at their
frequencies, and may then be released in either order. What each reset does
alone, and when the logic behind it leaves reset, is given in the interface
specification, section "Resets". ``reg_rst_n`` is held low for at least two
``reg_clk`` cycles (40 ns), so that a score-map read that the core took before
it ends while the port is still in reset. With ``clk`` at 8.0 ns the testbench
holds ``reg_rst_n`` low for 37 to 86 ns and ``rst_n`` for 8.7 to 240 ns, so
``rst_n`` at least until the second falling ``clk`` edge, in mid-traffic. Two
of its register port resets, of 37 ns during register accesses, are shorter
than the limit. Shorter pulses of either reset were not simulated in it
(``runs/reset_length.rst``).

After ``rst_n`` rises, ``desc_ready`` rises with the seventh or eighth rising
edge of ``clk``, because the sequencer waits for the partitions to leave their
reset. A descriptor offered then transfers on the next edge, and load beats
are taken only after it. A register request may be raised at any time while
``reg_rst_n`` is high. During a core reset it is held and performed once the
reset has ended, and the first access after a core reset needs no wait. After
``reg_rst_n`` rises, a request may be raised in the first ``reg_clk`` cycle,
and it is acknowledged once the port's synchronizer has released. The
testbench reads ``ID`` and writes ``LINE_STEP`` in that cycle.

The configuration registers (``PITCH``, ``LINE_STEP``, ``ROW_STEP``,
``SCALE`` and ``APOD``) belong to the core domain. A core reset returns them
to their reset values, after which the chip writes its values again before
the next descriptor. A register port reset leaves them as they are. Neither
reset clears the score maps, and after power-up an entry holds no defined
value until a region of its slot has been computed.

Power
-----

The static IR drop is budgeted at 1.5% per rail inside a partition and 1.5% in
the top, 3% for the block from its TopMetal1 pins. The chip's grid above the
block's pins is not part of that budget.

The power below is that of the final netlists on their extracted parasitics
of the released layout, with the activity that the sign-off power check
records on the final netlist in the testbench's sustained workload run
(``+test=workload``, two regions back to back at 8.0 ns, 125 MHz). The activity covers
every pin of both levels, and glitches are not counted. Each level is
computed separately, the partition with the activity of ``u_part0``, and the
block is the top's own logic with four copies of the partition.

.. list-table::
   :header-rows: 1

   * - corner
     - ``sos_part``, one copy (mW)
     - ``sos_top``, own logic (mW)
     - block (mW)
   * - slow, 1.08 V, 125 C
     - 22.52
     - 14.06
     - 104.14
   * - typical, 1.20 V, 25 C
     - 27.30
     - 17.28
     - 126.50
   * - fast, 1.32 V, -40 C (SRAMs at -55 C)
     - 33.76
     - 21.12
     - 156.14

These are release 1.4.1's figures (``make power-corners`` on the sign-off
outputs of builds p14o and t141). The netlists hold no decap cells, whose
leakage (section "Decoupling") comes on top of these figures; the sign-off
figures below count it. The sign-off power check reads
the same activity at the typical corner and gives more: 31.21 mW for the
partition and 22.21 mW for the top's own logic, 147.04 mW for the block. The difference lies in the clock pin internal power of
the scan flops, while combinational cells, clock buffers and SRAMs agree
within about 1%. The scan flop's Liberty gives that power in tables for the
states in which a clock edge leaves the flop as it is, and in one more table
without a condition, of the same values, for the states left over. The
sign-off check adds that table to the others and so counts the clock pin's
energy twice. In release 1.1, at 117.6 MHz, it gave 4.92 uW for
``cmd_data_q[0]`` of the partition, where the power report behind the table
gave 2.52 uW, and about 0.0105 pJ per clock edge at 2.35e8 edges a second
makes 2.47 uW (2.63 uW at the 2.5e8 edges of 125 MHz). The figures in the table are
therefore the estimate to use, and the sign-off figure is an upper bound.

Decoupling
----------

Releases 1.4 and 1.4.1 hold decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) at both levels, placed ahead of detailed routing so that
the router keeps its wires clear of their Metal1. The rest of the rows hold
the kit's fillers. The figures below are release 1.4.1's, whose partition is
release 1.4's.

.. list-table::
   :header-rows: 1

   * - level
     - decap cells
     - capacitance
     - charge a cycle
     - droop it allows
     - leakage
   * - ``sos_part`` (each of four)
     - 39,680 (36,499 ``sg13g2_decap_8``, 3,181 ``sg13g2_decap_4``)
     - 1.353 nF
     - 208 pC
     - 0.154 V (12.8%)
     - 30 uW typical, 112 uW fast
   * - ``sos_top`` (its own cells)
     - 39,397 (36,025 ``sg13g2_decap_8``, 3,372 ``sg13g2_decap_4``)
     - 1.339 nF
     - 148 pC
     - 0.111 V (9.2%)
     - 30 uW typical, 111 uW fast

The charge is that of the sustained workload at 125 MHz, and the droop is the
bound when the whole of a cycle's charge comes from the decap cells, with
none from the grid within the cycle and none from the cells' and SRAMs' own
capacitance (``doc/plan.rst``, section "Release 1.4"). Capacitance and
leakage are the typical corner's unless named. The slow corner's timing
allows 0.117 V of droop once the static drop is taken off. A partition's
bound lies 0.037 V over that, and its free sites hold no more decap. The
cells' and SRAMs' own capacitance and the grid's charge within the cycle,
which the bound leaves out, must make up the difference, so the chip's
supply analysis should take in the block. The block holds 6.75 nF in all.
Supply noise was not simulated. The chip's own decoupling around the block
and the package's are not counted here.

Spare cells
-----------

Both levels hold clusters of spare cells for changes in metal alone. A
cluster is a two-input NAND, NOR, AND and OR, two inverters, a multiplexer,
an exclusive-or, an AND-OR-invert gate, an ``sg13g2_buf_8`` and two scan
flops with reset, with one tie-high and three tie-low cells that hold its
inputs. Instances are named ``spare_cNN_KIND_I``, for example
``spare_c07_nand2_2_0``.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells, ties included
     - every logic cell within
   * - ``sos_part`` (each of four)
     - 28
     - 448
     - 250 um of each kind, control registers 125 um
   * - ``sos_top``
     - 37
     - 592
     - 250 um of each kind, control registers 200 um

``make handoff`` writes ``sos_part_spares.csv`` and ``sos_top_spares.csv``,
each spare with its kind, cluster, place and the nets on its inputs, from the
final layouts. The gate inputs are tied low, the flops' reset is tied high,
and the gate outputs are open. The spare flops are clocked from ``clk``'s
tree and stand in the scan chains, with their data input tied low.

A change in metal alone is made as follows.

- In ``sos_part`` it may change Metal1 to Metal5 and Via1 to Via4, outside
  the cells' own Metal1. TopMetal1, which holds the partition's supply pins,
  and every base layer stay. The partition is one cell of the block's GDS,
  so a change to it applies to all four instances, and its views (abstract,
  timing models) are written again and the top is timed on them.
- In ``sos_top`` it may change Metal1 to TopMetal1 and Via1 to TopVia1,
  outside the cells' own Metal1 and clear of the TopMetal1 supply straps.
  TopMetal2 is the chip's and stays free.
- A spare input is taken off its tie net and joined to its new net, and the
  tie cell stays with the inputs that are left. A spare flop that is used
  keeps its clock and its place in its chain, so only its data input, output
  and reset are joined. A register of the ``reg_clk`` domain has its clock
  pin moved to a leaf of that clock and leaves its ``clk`` chain, whose
  neighbouring flops are joined past it, since no chain crosses between the
  clocks.
- The routed-layout repair of the level is then run again, and both levels
  are signed off.

Metal fill
----------

The block carries no fill on any layer and draws no fill keep-out, and the
SRAM layouts draw none either. The chip's fill therefore covers the block's
area as well, and the whole chip is held to the kit's density rules: the
global and windowed rules on Activ and GatPoly (AFil, GFil), Metal1 to
Metal5 (Mn.j, Mn.k, MFil.h, MFil.k) and TopMetal1 and TopMetal2 (TM1.c,
TM1.d, TM2.c, TM2.d). The block's DRC runs left the density rules out.
Fill keeps the kit's spacing to the block's shapes. TopMetal1 over the block
holds its supply straps and some of the top's signal wires, and TopMetal2 is
the chip's and free over the whole block.

The block alone is below the kit's minimum density on Activ, on every metal
and on TopMetal1, so the chip's fill over it has to add most of the density
those rules ask for. The figures are those of the merged layout of 2c14e4a,
over the whole die and over 800 um windows at a 400 um step inside it. The
kit's maximum densities are far above every figure.

.. list-table::
   :header-rows: 1

   * - layer
     - block, whole die
     - block, 800 um windows
     - kit's minimum, global and window
   * - Activ
     - 28.2%
     - 25.3% to 30.7%
     - 35% (AFil.g), 25% (AFil.g2)
   * - GatPoly
     - 20.8%
     - 17.9% to 23.7%
     - 15% (GFil.g)
   * - Metal1
     - 23.7%
     - 19.9% to 28.9%
     - 35% (M1.j), 25% (MFil.h)
   * - Metal2
     - 14.5%
     - 10.7% to 20.2%
     - 35% (M2.j), 25% (MFil.h)
   * - Metal3
     - 16.7%
     - 11.2% to 26.2%
     - 35% (M3.j), 25% (MFil.h)
   * - Metal4
     - 20.8%
     - 16.3% to 26.5%
     - 35% (M4.j), 25% (MFil.h)
   * - Metal5
     - 15.1%
     - 10.7% to 21.0%
     - 35% (M5.j), 25% (MFil.h)
   * - TopMetal1
     - 16.2%
     - 15.4% to 18.9%
     - 25% (TM1.c)

All of the block's parasitics, those handed off and those of sign-off, are
extracted without fill. Fill adds coupling capacitance to the block's nets,
which the chip's timing must allow for, either by extracting the filled layout
or by a margin. Over the block, fill has to add 11 to 21 points of density on
Metal1 to Metal5. Release 1.1 leaves +0.039 ns of setup at the slow corner
and +0.078 ns of hold at the fast corner, flat through the partitions (1.1),
for fill and anything else the chip adds; release 1.0 left +0.096 ns and
+0.085 ns.

Antenna data
------------

Both abstracts carry the antenna areas that the layout tool's abstract
writer gives each signal pin: gate and diffusion area, partial metal, side
and cut area per layer, and the ratios that the pin's net inside the
block already reaches. The chip's router and antenna check add the chip's
wires to them. When a view is written, each pin's areas are held to the
routed database (gate and diffusion area equal to the sums over the cells on
the pin's net, metal and cut area no larger than the net's shapes), and a
view with a pin that lacks them or disagrees is not written.

.. list-table::
   :header-rows: 1

   * - abstract
     - signal pins
     - pins with antenna areas
     - pins without
   * - ``sos_top.lef``
     - 495
     - 468
     - 27 inputs that the interface leaves unread: ``cfg_addr[1:0]``,
       ``cfg_wdata[31:18]`` and ``desc_data[15:5]``
   * - ``sos_part.lef``
     - 291
     - 291
     - none

The unread inputs reach no gate and no diffusion inside the block, so they
carry no areas.

Scan
----

Every flop is a scan flop, on 24 chains. The lengths are those found by the
scan shift simulation of the final netlists of the released layout, in the
order that the layout stitched, 17,404 flops in all, the spare flops
included (56 in a partition, 74 in the top).

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in``, ``scan_out`` bits
     - clock
     - flops a chain
   * - four in each partition
     - 15:0, chain ``i`` of ``u_partj`` at bit ``4j+i``
     - ``clk``
     - 775, 775, 775 and 776 (3,101 a partition)
   * - seven in the top's core domain
     - 22:16
     - ``clk``
     - 703 or 704 (4,926 in all)
   * - one in the top's register port domain
     - 23
     - ``reg_clk``
     - 74

A test holds ``test_mode`` at 1 throughout and runs ``clk`` and ``reg_clk``
at 25 MHz. The two clocks need no phase relation, since no chain crosses
between them. With ``test_mode`` at 1 the reset pins reach the flops past the
synchronizers, and ``rst_n`` and ``reg_rst_n`` must be held high unless a
pattern means to reset.

Shift holds ``scan_en`` at 1. Every clock gate then passes the clock and
every SRAM access is disabled, so shifting leaves the memories as they are.
One bit enters each chain at ``scan_in`` on each rising edge of its clock,
and 776 edges load the longest chain. For capture, ``scan_en`` falls and one
or more clock pulses capture the functional logic, and the next shift
unloads the result at ``scan_out`` while it loads the next pattern.

While ``scan_en`` is low, the clock gates follow their functional enables and
the SRAMs are accessed as the loaded state asks. A capture pulse can read or
write the word at the address held in the chain, which destroys the memory
contents. The capture registers at the SRAM outputs take the data of the last
read, which a single capture pulse cannot set. Pattern generation must
therefore treat the SRAM outputs as unknown. Capture is not a separate timing
mode. Its paths are the functional ones, which ``func`` times at 8.0 ns, and
the reset pins' direct paths are timed in ``shift``. Only the shift simulation
was run, with no pattern generation and no capture simulation.

Memory test
-----------

The block offers no memory test, and the chip cannot test the 18 SRAMs through
it. Their BIST ports are tied inactive and no SRAM pin is reachable from the
block's pins. The lane banks are written only by the channel-data load and
read only by the lanes' interpolation, and no word of them can be read back,
because their samples reach the pins only through the delay law, the sums and
the divide. The score maps can be read through the register port (``NUM_MAP``,
``DEN_MAP``) but are written only by the region computation, so no test
pattern can be written to them. A functional test that runs known regions and
compares the results with the reference model exercises the memories, but its
coverage of faults in the arrays is not known.