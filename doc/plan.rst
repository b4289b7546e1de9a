Dibrugarh-SOS design plan
=========================

Dibrugarh-SOS is the sound-speed estimator of an ultrasound receive
beamformer. For each region of 16 lines by 32 depth pixels it beamforms every
pixel at 16 trial sound speeds (1,450 to 1,600 m/s in steps of 10 m/s), scores
each speed by its coherence factor and sends the best speed to the main
beamformer's delay generator. It is built for IHP SG13G2 with the 512x64
single-port SRAM (``RM_IHPSG13_1P_512x64_c2_bm_bist``) at 125 MHz (8.0 ns),
the speed grade of release 1.3 (releases up to 1.2.1 run at 117.6 MHz,
8.5 ns), as one top level (``sos_top``) holding four identical hardened partitions
(``sos_part``) of two lanes each. The ports and registers are specified in
``interface.rst``. Release 1.1 adds a speed mask, which removes trial speeds
from the best-speed choice.

Processing
----------

A region starts with a 64-bit descriptor. The channel memory then loads the
region as 2,052 beats of 256 bits. Beat ``n`` carries four 64-bit words, and
word ``j`` (bits ``64j+63:64j``) belongs to partition ``j``.

* Beats 0 to 3 are the header. Word ``j`` of beat ``h`` holds the window bases
  of partition ``j``'s local channels ``4h`` to ``4h+3``, channel ``4h+i`` in
  bits ``16i+15:16i``. A base is the unsigned 16-bit index of the first sample
  of that channel's window.
* Beats 4 to 2,051 carry samples. Word ``j`` of beat ``4+b`` is word
  ``b mod 128`` of partition ``j``'s local channel ``b div 128``.

A word holds four signed 16-bit samples, sample ``i`` in bits ``16i+15:16i``.
Word ``w`` of a channel starts at window sample ``3w``, so it holds window
samples ``3w`` to ``3w+3`` and consecutive words overlap by one sample. Each
channel owns 128 words, which hold window samples 0 to 384 (385 samples).
Global channel ``g`` (0 to 63) is local channel ``g mod 16`` of partition
``g div 16``, and local channel ``l`` is channel ``l mod 8`` of lane
``l div 8``.

After the load the sequencer steps through the pixels, line by line and row by
row within a line, and for each pixel through the 16 speeds. For one pixel and
speed every lane processes its eight channels, one a cycle, so the eight lanes
cover 64 channels in 8 cycles. A region takes 65,536 compute cycles plus 2,052
load cycles and the pipeline's drain, so the sustained rate is at most 68,000
cycles a region. The lane banks hold one region, so the next descriptor is
accepted once the last partial sums of the current region have left the
partitions. The coherence-factor divide and the result overlap the next
region's load.

Delay law
---------

The delay law is that of the synthetic-aperture beamformer in "Parallel
Design for Ultrasound Synthetic Aperture Imaging FPGA", section II.B,
equations 1 to 5, with the receive distance from the squared lateral offset
and squared depth through a square root. All arithmetic is on integers, and
the model in ``model/`` computes exactly the same values as the RTL.

Lengths are in units of 1/256 mm (3.906 um). Lateral positions are signed
16-bit, depths unsigned 16-bit. ``isqrt(n)`` is the integer square root
(the largest ``r`` with ``r*r <= n``), ``>>`` is an arithmetic shift (floor
division by a power of two) and all other operations are exact.

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - format
   * - line position
     - ``x = x0 + line * LINE_STEP``, wrapped to 16 bits
     - signed 16
   * - row depth
     - ``z = z0 + row * ROW_STEP``, wrapped to 16 bits
     - unsigned 16
   * - channel position
     - ``xc(g) = ((2g - 63) * PITCH) >> 5``, wrapped to 16 bits
     - signed 16
   * - transmit distance
     - ``dT = isqrt((x - x_tx)^2 + z^2)``
     - unsigned 17
   * - receive distance
     - ``dR = isqrt((x - xc(g))^2 + z^2)``
     - unsigned 17
   * - path
     - ``d = dT + dR``
     - unsigned 18
   * - scaled path
     - ``t = d * SCALE[s]``
     - unsigned 36
   * - sample index
     - ``k = t >> 20``
     - unsigned 16
   * - fraction
     - ``f = (t >> 12) mod 256``
     - unsigned 8
   * - window position
     - ``r = k - base(g)``, then clamped (below)
     - 0 to 383
   * - samples
     - ``a`` and ``b`` are bits ``16i+15:16i`` and ``16i+31:16i+16`` of
       word ``r div 3``, with ``i = r mod 3``
     - signed 16
   * - interpolated sample
     - ``v = a + ((f * (b - a)) >> 8)``
     - signed 16
   * - apodized sample
     - ``y = (v * APOD[g]) >> 16``
     - signed 16
   * - lane sums
     - ``S = sum y``, ``Q = sum y*y``, ``C = number of clamped channels``,
       over the lane's eight channels
     - signed 19, unsigned 34, 0 to 8

``PITCH`` is in units of 1/4096 mm, so the reset value 1,229 gives 0.30 mm,
the element pitch of the paper's Table I. ``SCALE[s]`` is ``fs / c_s`` in
samples per length unit, with 20 fraction bits; the reset values hold
``round(2^20 * 40e6 / (c_s * 256000))`` for ``c_s = 1450 + 10s`` m/s, the
40 MHz sampling rate of the same table. A different sampling rate is
programmed by writing the 16 ``SCALE`` entries. ``APOD[g]`` is an unsigned
fraction with 16 fraction bits; its reset values form the Hanning window
``round(65535 * (0.5 - 0.5 cos(2 pi (g + 1) / 65)))``.

The lane's ``Q`` is 34 bits wide because ``y`` reaches -32,768 when a
sample of -32,768 meets a weight of 65,535, and eight such squares make
exactly 2^33.

Window clamp
   If ``r < 0`` the lane uses ``r = 0`` and ``f = 0``. If ``r > 383`` it uses
   ``r = 383`` and ``f = 255``. Either case counts one clamped delay.

Bank address
   Channel ``c`` of a lane (0 to 7) reads bank ``c div 4`` (``u_ram_lo`` or
   ``u_ram_hi``) at address ``128 * (c mod 4) + r div 3``. The sample pair is
   selected by ``r mod 3``, so an interpolation pair is always one read.

Admissible geometry
-------------------

The window bases are chosen by the channel memory and taken as given, so the
block never repeats its arithmetic, nor the channel memory the block's. Both
rules below are stated in real arithmetic. Let ``D(pixel, g, s)`` be the
delay in samples, ``(dT + dR) * SCALE[s] / 2^20``, with real square roots and
the real channel position ``(2g - 63) * PITCH / 32``, and let ``s_fast`` be
the entry with the smallest ``SCALE``. The recommended base of channel ``g``
is one sample below the least delay over the region at the fastest speed,

``base(g) = max(0, floor(min over pixels of D(pixel, g, s_fast)) - 1)``.

A region is admissible when, for every channel,

``max over pixels and speeds of D(pixel, g, s) - min over pixels of D(pixel, g, s_fast) <= 381``.

The block's own delay ``t / 2^20`` (the index ``k`` with its fraction) lies
below ``D`` by less than 3 length units of path (the floors of both square
roots and of the channel position) and above it by less than 1, that is by
under 0.33 and 0.11 samples with the reset table. With the recommended base an
admissible region therefore gives ``0 <= r <= 383`` for every delay, and no
delay is clamped. With the reset table the sample of margin at the low end
also covers an error of up to 0.6 samples in the channel memory's own
computation of the least delay. A base taken as the floor of the least delay,
without that sample, clamps a delay whenever the block's ``k`` falls below the
channel memory's figure, which happens in most ordinary regions. Both rules
assume that no position wraps, so ``PITCH`` is at most 16,644 and every line
and row position stays within its 16-bit format.

Since ``k`` is ``d * SCALE >> 20``, the spread that the table adds to one path
is ``d * (SCALE_max - SCALE_min) / 2^20`` samples, which with the reset table
is 2.59 samples per mm of path. A region that is not admissible is still
processed: its out-of-window delays are clamped and counted, and the result
carries the out-of-window flag.

Coherence factor and result
---------------------------

The top adds the eight lanes' sums into ``S``, ``Q`` and ``C`` for each pixel
and speed, and forms ``num = S^2`` and ``den = 64 * Q``. The score maps hold
one 64-bit entry per region slot and speed, at address ``16 * slot + s``.
Pixel 0 of a region writes ``num`` and ``den`` into its 16 entries, and every
later pixel adds to them. Over a region

``CF(s) = 0`` if ``den(s) = 0``, else ``min(65535, (num(s) * 65536) div den(s))``.

Because ``S^2 <= 64 Q`` for 64 integer samples, ``CF`` never exceeds 65,536,
so the clip at 65,535 changes only a perfectly coherent score.

The best speed is chosen among the speeds that the region's ``SPEED_MASK``
enables (bit ``s`` for speed ``s``, all 16 after reset). ``u_cf`` divides the
16 entries in speed order, and no-signal takes precedence over the choice. If
every enabled speed has a zero denominator, or the mask is zero, the no-signal
flag is set, the speed and ``CF`` fields of the result are 0 and no choice is
made. Otherwise a found flag takes the first enabled speed, whatever its
``CF``, and a later enabled speed replaces it only with a higher ``CF``. Ties
therefore go to the lowest enabled index, and a disabled speed is never
reported, even when every enabled ``CF`` is 0. With the mask at 0xFFFF this is
the choice of release 1.0 (the largest ``CF``, the lowest index on a tie).

The mask acts on the choice alone. Every speed is still beamformed and
scored, so the score maps keep all 16 entries of a region and the region rate
is unchanged. A region in which any delay was clamped, at any speed enabled
or not, sets the out-of-window flag, and ``CLAMP_COUNT`` adds its clamped
delays.

Pipeline
--------

A lane takes a pixel command at one edge and issues channel ``c`` ``c``
cycles later. The table counts edges for one channel from its issue. The
partition adds an input register before the lane and an output register
after it, so ``psum_valid`` leaves the partition 31 cycles after
``cmd_valid`` enters it, for both lanes together.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 1 to 2
     - ``x - xc``, its square from byte products, ``+ z^2``
   * - 3 to 8
     - square root, three result bits a stage
   * - 9
     - path ``d = dT + dR``
   * - 10
     - scaled path ``t = d * SCALE``
   * - 11
     - sample index ``k`` and fraction ``f``
   * - 12
     - window position ``r = k - base``, clamp, ``r div 3`` and ``r mod 3``
   * - 13
     - bank address and bank bit registered beside the macros (read edge 0)
   * - 14
     - the selected macro samples the address, the bank bit is registered
       again (read edge 1)
   * - 15
     - read data captured through the bank-select multiplexer (read edge 2)
   * - 16
     - sample pair selected by ``r mod 3`` (read edge 3)
   * - 17 to 18
     - interpolation (read edges 4 and 5)
   * - 19 to 20
     - apodization
   * - 21
     - ``S``, ``Q`` and ``C`` accumulated; the sums are complete after
       channel 7

Bank address to interpolated sample is five cycles, as with the 1024x64 bank;
an assertion in the lane holds it in every simulation. In the top, a pixel
command reaches the partitions two cycles after the sequencer issues it, the
row sums reach ``u_combine`` four cycles after ``psum_valid``, the score maps
are read three cycles later and written three cycles after that. A region's
compute phase is 65,536 cycles, its load 2,052, and the drain from the last
command to the last map write about 45, so the testbench's workload measures
67,622 cycles from one descriptor to the next. ``u_cf`` starts after the last
map write and offers the result about 350 cycles later, during the next
region's load. The result is offered at most 65,926 cycles after compute can
start, that is, after the last beat has been written and the previous result
taken.

The programmed registers reach a region through copies in ``u_seq``.
``SCALE``, ``LINE_STEP``, ``ROW_STEP`` and ``SPEED_MASK`` are copied into the
working registers one cycle after the descriptor transfer, so a write that
``u_regs`` performs at the transfer edge belongs to the new region. The mask
is copied a second time, into the choice copy (``choice_mask``) that ``u_cf``
reads, when the region enters compute. One copy cannot serve both, because
the next descriptor is accepted about 3 cycles after the region's last
partial sums and reloads the working copy some 330 cycles before the region's
choice runs. The choice copy is free when it is loaded, since compute starts
only after the previous result has been taken.

Memories and the banked memory map
----------------------------------

The block holds 18 macros of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, all through
the wrapper ``sos_sram_512x64``. The release withdraws the 1024x64 and 2048x64
shapes, so each lane's bank is two 512x64 macros instead of one 1024x64. The
technology set-up removes the withdrawn shapes from the kit's memory list when
the build starts, and a check holds every netlist and view free of them.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
     - address
   * - ``u_partP/u_laneL/u_bank/u_ram_lo``
     - channels 0 to 3 of lane ``L`` of partition ``P``
     - ``128 * c + w`` for lane channel ``c`` (0 to 3) and word ``w``
   * - ``u_partP/u_laneL/u_bank/u_ram_hi``
     - channels 4 to 7
     - ``128 * (c - 4) + w``
   * - ``u_num_map``
     - numerator entries
     - ``16 * slot + s``
   * - ``u_den_map``
     - denominator entries
     - ``16 * slot + s``

Global channel ``g`` lives in partition ``g div 16``, lane ``(g div 8) mod 2``,
bank ``(g div 4) mod 2``, at addresses ``128 * (g mod 4)`` to
``128 * (g mod 4) + 127``. A load word of partition ``P`` at sample beat
``4 + b`` goes to lane ``b div 1024``, bank ``(b div 512) mod 2``, address
``b mod 512``, which is the partition's ``ld_addr``. Whole words are written
(``A_BM`` tied high), ``A_DLY`` is tied high as the datasheet asks, and the
BIST port is tied inactive. Every access is disabled while ``scan_en`` is
high.

A macro gives its read data 6.42 to 6.56 ns after its clock at the slow
corner, against 7.27 ns for the 1024x64. The bank select therefore costs no
stage: the bank bit is registered twice beside the address, and the 2:1
multiplexer sits right before the capture registers at the DOUT pins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - ``clk``
     - 8.0 ns
     - 40 ns
     - everything but the register port's handshake side
   * - ``reg_clk``
     - ``reg_clk``
     - 20 ns
     - 40 ns
     - register port handshake

The two clocks are asynchronous. The only signals between them are the
request and done levels of the register port, each through a two-stage
``sos_sync``, the held address, write data and read data that those levels
qualify, and the core reset, which is synchronized into ``reg_clk``. Both
resets are asserted asynchronously and released through ``sos_reset_sync``.
Each partition synchronizes the core reset again, so that its recovery paths
stay inside it.

A synchronized reset is asserted at any phase of its clock, so beyond reset
pins it drives at most one flop whose value alone decides the outcome. In
``reg_clk`` the synchronized core reset clears the request level and holds
``cfg_ack`` low. The port's four states run in Gray order with ``cfg_ack`` as
one of their two bits (idle 00, wait 01, acknowledge 11, release 10 as
``cfg_ack`` and busy), so the step from wait to acknowledge changes
``cfg_ack`` alone. A core reset that meets that step either lets ``cfg_ack``
rise, and the access counts as acknowledged, or keeps it low, and the access
is withdrawn. The clock gates of the held address and write data and of
``cfg_rdata`` take no core reset, so those registers load whole in both
cases. The register port reset closes the held registers' gate, because the
core can still take a withdrawn request for a few ``clk`` cycles.

Registers behind clock gates keep their reset pins, and their gates also
open during a core reset, since a two-state simulation that starts in reset
sees no edge on the synchronized reset. A flop without reset (``reset_load``
in ``u_regs``, ``u_seq`` and ``u_cf``) samples the synchronized reset and
opens the gates, so the reset's assertion reaches no gate enable. It lags the
release by one cycle, in which the gated registers load their reset values
again. ``make check-reset-data`` traces every synchronizer's output through
the final netlists of both levels and fails on any load other than reset
pins, flops that the same reset holds, ``cfg_ack``, the ``reset_load`` flops,
the held registers' gate and the partitions' reset inputs.

The modes are ``func`` and ``shift``. In ``shift`` the tester holds
``scan_en`` and ``test_mode`` at 1 and clocks both domains at 25 MHz. Every
clock gate then passes the clock through its test enable, every SRAM access is
disabled, and ``test_mode`` takes the reset pins straight to the flops, past
the synchronizers. Setup uncertainty is 0.25 ns and hold uncertainty 50 ps in
both modes, with 5% on-chip variation early and late.

Scan
----

Every flop is a scan flop. Each partition has four chains (``scan_in[3:0]``
to ``scan_out[3:0]``), the top has seven chains in the core domain and one in
the ``reg_clk`` domain, and the top's ports carry the partitions' chains on
bits 15:0. Chains are balanced to at most about 1,000 flops, and no chain ends
on the first stage of a synchronizer. Clock gates are ``sg13g2_slgcp_1``
behind ``sos_clock_gate``, with ``scan_en`` on the test enable. Scan flops are
swapped in after the floorplan and stitched by location after the first
global placement, so the RTL declares the scan ports with the outputs tied
low.

Partition port budgets
----------------------

Every signal pin of ``sos_part`` except the clock, the reset and the test pins
is registered inside the partition, and its other end is a register of the row
port in the band that the port edge faces. A path across the partition edge is
therefore one register-to-register path within one core period, and each pin's
outside delay, counted from the mean clock arrival at the partition's
registers like the block's own budgets, is the top's share of that period. The
partition keeps the period less that share and the 0.25 ns of setup
uncertainty. The strap ``part_id`` is static and takes the commands' budget.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - ``func``
     - ``shift``
     - partition keeps (``func``)
   * - ``part_id``, ``cmd_*``
     - in
     - 4.0 ns
     - 4.0 ns
     - 3.75 ns
   * - ``ld_*``
     - in
     - 6.3 ns
     - 6.3 ns
     - 1.45 ns
   * - ``psum_*``
     - out
     - 4.0 ns
     - 4.0 ns
     - 3.75 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6.0 ns
     - 18 ns
     - 1.75 ns
   * - ``rst_n``
     - in
     - bounded to 8.0 ns
     - bounded to 8.0 ns
     -

The commands and the sums leave the band's register through up to 1,000 um
of buffered wire, with the clock skew across the edge and the 5% derate: the
top takes at most 3.88 ns for a command and 3.03 ns for a sum (run t80b, flat
at the slow corner). The load slices come from the south band's west end,
where the channel data arrive, and run up to 2 mm to the partitions' pins,
which took up to 6.42 ns in the same build. Their pins therefore carry
6.3 ns, and the partition keeps 1.45 ns for its input buffer, the wire across
its port band and its gated port register (1.25 ns was too little by
0.023 ns, run p80g). The scan pins of a partition are wired straight to the
block's scan pins, so they carry the block's budget and 2 ns for the top's
wire of up to 2,500 um to the upper partitions: 16 + 2 ns in shift, and
4.0 + 2 ns in ``func``, where they carry no data. Up to release 1.2.1 every
row and scan pin carried half the 8.5 ns period in ``func``.

Size
----

The block was planned at about 84,000 placed cells: 18,000 in each partition
and 12,000 in the top. It places 116,124: 23,266 in each partition and
23,060 in the top (commit 13a123a). Synthesis already gives 18,516 and
14,965, with every flop a scan flop with a reset pin and the top's score-map
arithmetic at 52 bits. Layout then adds about 5,400 cells a partition and
8,600 in the top, none of them function:

.. list-table::
   :header-rows: 1

   * - added in layout
     - ``sos_part``
     - ``sos_top``
   * - tie cells (reset pins of flops without reset, SRAM BIST and mask pins)
     - 1,260
     - 924
   * - repair buffers (fanout 8, 0.3 pF, the central channel's repeaters)
     - 2,212
     - 4,442
   * - clock tree
     - 646
     - 1,124
   * - hold cells (SRAM inputs, the row ports' registers)
     - 611
     - 1,437
   * - port buffers, antenna diodes, remapped gates
     - 677
     - 670

The figures and their causes are in ``runs/cell_account.rst``. ``LANES``
stays at 2, the count for which the estimate was made. One lane would halve
the throughput and miss the region rate of 68,000 cycles.

Floorplan
---------

The outline follows from the first synthesis (``runs/synthesis.rst``) and the
placed partition. A placed partition holds 362,073 um2 of cells (scan flops and
placement buffers included) and 600,410 um2 of SRAM, so 53% starting
utilization (cell and macro area over core area, after global placement and
before the tree) needs 1.816 mm2 of core. The core is 1,835.52 um wide and
262 rows (990.36 um) high, in a die of 1,845.12 by 997.92 um. The width is
chosen so that the die and one 60 um channel make exactly 49 TopMetal1 strap
pitches of 38.88 um.

.. list-table::
   :header-rows: 1

   * - region of the partition (own frame, port edge south)
     - height or width
   * - port band, along the south edge
     - 204.12 um
   * - lower macros, ``u_ram_lo`` at MX, pins facing north
     - 191.34 um
   * - lane band, between the macro rows
     - 403.56 um
   * - upper macros, ``u_ram_hi`` at R0, pins facing south
     - 191.34 um
   * - west, centre and east corridors beside the lower macros
     - 88.8 um each

Lane 0 lies west and lane 1 east, each lane's two macros facing each other
across the lane band, so equal DOUT bits meet at the bank-select multiplexer.
Signals between the port band and the lane band pass the lower macros in the
three corridors. Macros carry 40 um halos, and nothing is placed over them. All
signal pins are on Metal2 along the south edge, grouped by interface, with
``clk`` at the east end, which faces the central channel in every copy.

The die of ``sos_top`` is 3,828.0 by 2,551.5 um (3:2). The four partitions
form a 2x2 array with 60 um channels, their outer edges 38.88 um inside the
die, and their origins on the strap pitch. ``u_part0`` (lower west) is placed
R0, ``u_part1`` (lower east) MY, ``u_part2`` (upper west) MX and ``u_part3``
(upper east) R180, so every port edge faces a band. The north band is
133.78 um high and holds ``u_row_hi`` and the pins of ``load_data[255:128]``.
The south band takes the rest, 361.88 um, and holds the other top units and
the two score maps, which sit along the south edge 500 um apart, symmetric
about the axis of the central channel, with their pins facing north and their
capture registers held in a strip at the pin edge. The south band is higher than the plan's
first 250 um because the top's own logic came out at about 15,000 cells
against the 12,000 estimated. The channels between partitions hold no logic,
apart from repeaters (buffers and inverters) in the central vertical channel,
which the command bus, the upper row sums, the upper partitions' reset and
scan, and the clock need over their 2,100 um run.

The measured outlines at the RTL freeze are the figures for a goal on
``die_area_um2``: 1,841,282 um2 for ``sos_part`` (sign-off run signoff-4)
and 9,767,142 um2 for ``sos_top`` (top-signoff-2).

Clock tree
----------

The core clock enters at the middle of the south edge. A root buffer drives a
trunk of ``sg13g2_buf_16`` stages, at most 400 um apart, up the central
channel to a hub halfway between the lower and upper partitions' clock pins,
and from the hub equal branches run down and up to both ends of the channel.
At each end one buffer drives the pair of partition clock pins and one the
band's register tap. Each score map has a tap of its own, fed from the south
end and standing halfway to the map's clock pin just above the map, so that
the two maps have matched branches of 760 to 900 um and their delay stages
stay out of the channel's mouth. The tree builder grows the gated clocks'
trees first and the band trees below the taps after them, so the band trees
allow for the gates. The partitions' pins are served earlier than the bands
by the partitions' own insertion.

The groups that the trunk feeds are then lined up on the clock budget below,
each on its own aim and never on another group's arrival, so that a change
in one group's sinks moves no other group. A group is a band's registers
(the gated ones, and those below a repeater's twin on the tap net,
included), a pair of partitions, or one score map. Delay stages
(``sg13g2_buf_4``, 0.13 to 0.15 ns each) go ahead of a group's first tap
driver while its mean arrival is early on its aim by half a stage or more,
and the sizes of the tap driver and the last stage then trim the rest to
within about 20 ps. This is done on the placement estimate after the tree
is built, and again on the extracted wires of the routed layout before the
last timing repair, in each round of that repair. There no cell is
resized, since a new size moves the cell or reroutes a long tap net after
its delay was measured, and a stage is added only for three quarters of a
stage or more, since a new stage lands up to 70 um away in the full band
and its wires add about 0.05 ns. After the placement pass and after the last routed round every
group is held to the budget, and the build stops on a miss.

Clock budget
~~~~~~~~~~~~

The budget is set at the slow corner, from the block's clock pin, on
extracted wires, with the constraints' 5% late derate on every cell and
wire, the partitions' inside included.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - ns
     - basis
   * - planned mean arrival of the registers in each band
     - 3.00
     - above the latest group's own routed arrival without stages (the
       south band, 2.94 ns in the first build of this budget), so that
       every group can reach it from below
   * - score maps' lead on the bands
     - 0.30
     - the SRAM clock lead of this section, which helps the read path and
       the hold at the SRAM inputs
   * - partitions' lag on the bands
     - 0.09
     - the sums return from the partitions to the row ports' registers
       with hold to pad: with the partitions' mean on the bands' the top
       took 412 more hold cells than release 1.2 (run k6), whose partitions
       stood 0.16 ns after the south band. Release 1.2.1 took 0.12 ns on a
       register mean 0.07 ns before the view's late insertion, which put
       the partitions about where 0.09 ns on the measured 0.10 ns does
   * - aim on the placement estimate, against the routed aim
     - south band -0.09, north band -0.05, partitions +0.04, score maps
       -0.04
     - the shift from the placement line-up to the routed layout in the
       first builds of this budget: south band +0.08 to +0.09, north band
       +0.05, partitions -0.03 to -0.05, score maps +0.03 to +0.05
   * - a partition's register mean before the late insertion of its view
     - 0.10
     - 0.089 ns, 0.094 ns under the derate, on the partition of the
       125 MHz grade (run p80k); 0.07 ns on release 1.2's
   * - a group's mean against its aim, after the offset that all groups
       share
     - at most 0.075
     - the skew budget below; a shift of the whole trunk moves no sink
       against another. Routed groups came within 0.048 ns (release
       1.2.1), 0.065 ns on release 1.2.1's partition views (run k21) and
       0.038 ns (run t80f, ``runs/speed_grade.rst``)
   * - a group's latest sink after its mean
     - at most 0.20
     - bands 0.03 to 0.17, partitions 0.10
   * - a group's earliest sink before its mean
     - at most 0.40 for a pair of partitions, 0.30 for a band or a score
       map
     - a partition's SRAMs, 0.37 under the derate with their 0.35 ns lead
       (run t80f); bands 0.03 to 0.17, the south band's earliest being the
       sequencer's working copies

The earliest sinks are SRAMs: the score maps 0.30 ns before the aim, and a
partition's at most 0.40 ns before its registers' mean, which is 0.31 ns
before the aim. A band's sinks stand at most 0.30 ns before its mean. The
latest are registers, those of a band at most 0.20 ns after its mean, and
those of a partition 0.10 ns after its mean, which is 0.19 ns after the aim.
With each mean at most 0.075 ns off the shared offset, skew is at most
0.31 + 0.20 + 2 x 0.075 = 0.66 ns, the limit of the 125 MHz grade (the
specification's 0.7 ns scaled by 8.0/8.5). Insertion is about
3.0 + 0.2 plus the shared offset, against 4.8 ns (5.1 ns scaled alike).
Up to release 1.2.1 the partitions' SRAMs led by 0.3 ns, the partitions
trailed by 0.12 ns, every group's earliest sink lay at most 0.38 ns before
its mean and the means within 0.08 ns, for the same 0.66 ns against the
0.7 ns limit of 117.6 MHz.
The flat clock check holds both limits on the finished layout. The fast
corner is not lined up: its arrivals follow the slow corner's at 0.43 to
0.46 of their value.

Inside a partition the tree is built of inverters (clusters of eight, within
the cells' fanout limit of 8), which gave 1.12 to 1.26 ns of insertion at the
slow corner against 1.55 to 1.65 ns with buffers. Each SRAM gets a clock cell
of its own beside the tree, chosen so that the macro is clocked about
0.35 ns ahead of its lane registers (0.33 to 0.36 ns after the tree in run
p80k), which helps both the read path and the hold at the macro inputs. The
read data and the square root's stages set the partition's period (+0.181
and +0.160 ns in run p80k). At 8.0 ns a lead of 0.3 ns, that of
releases up to 1.2.1, left them 0.031 to 0.155 ns of setup from one build
to the next, 0.35 ns 0.148 to 0.161 ns and 0.4 ns 0.274 ns. A lead of
0.4 ns puts the partitions' SRAMs ahead of the score maps as the block's
earliest sinks, which the budget above has no room for
(``runs/speed_grade.rst``).

Measured flat through the partitions on the sign-off parasitics of both
levels, release 1.0's insertion from the block pin was at most 2.967 ns
against the 5.1 ns limit of its 117.6 MHz grade, and its skew 0.546 ns
against 0.7 ns
(``runs/make_signoff.rst``). Each release's figures are in its record.
``reg_clk`` has a tree of its own for its 75 registers.

Power grid
----------

A partition has Metal1 rails, Metal4 straps 1.2 um wide under its TopMetal1
straps, Metal5 straps 2.0 um wide every 37.8 um (ten rows) across the whole
partition, which cross the SRAMs' Metal4 supply pins (``VDDARRAY!`` joined to
``VDD``), and TopMetal1 straps 3.0 um wide on a 38.88 um pitch, which are the
partition's supply pins. The Metal4 straps join the Metal1 rails and the
Metal5 straps, which run in the same direction. The strap pattern is
symmetric in the partition, so a mirrored copy lands on the same tracks. The
top has Metal1 rails and Metal5 straps in the bands and channels, and
TopMetal1 straps across the whole die with the partitions' width, pitch and
offset, which lie on the partitions' pins. TopMetal2 is left free for the
chip. The static drop budget is 1.5% per rail in ``sos_part`` and 1.5% in
``sos_top``, 3% in total, since the two levels' drops add.

Release 1.1
-----------

Release 1.1 adds ``SPEED_MASK`` (0x001C), so that an imaging preset can limit
the best-speed choice to part of the range, for example to the speeds of fat
in breast imaging. ``ID`` reads 0x534F5302 (version 2). Release 1.0 (commit
2b00f58) reads 0x534F5301 and has no ``SPEED_MASK``, so a read of 0x001C
returns 0 there. The mask is a register of the ``clk`` domain like ``PITCH``,
``SCALE`` and ``APOD``. The core reset returns it to 0xFFFF and the register
port reset leaves it, so the release adds no clock-domain or reset crossing.

Release 1.1 (commit 114e456) made the change as a functional ECO on the
routed top of release 1.0, with the partitions, their views and their GDS
unchanged and release 1.0's RTL, flow scripts and constraints frozen. Its RTL
change was a patch that the build applied to a copy of the RTL, and the
patched copy was synthesized and was the reference for equivalence. The main
line holds the change in ``rtl/``, and release 1.2 implements the same
function in a full layout of the block. The change adds the following logic
to the top:

* 16 flops of the programmed mask in ``u_regs``, behind a clock gate of their
  own, and the read multiplexer entry
* 16 flops of the working copy in ``u_seq``, on the existing copy gate
* 16 flops of the choice copy in ``u_seq``, behind a clock gate that opens as
  the region enters compute
* the found flag and the no-signal and select qualification in ``u_cf``,
  and the zeroed speed and ``CF`` fields of a no-signal result
* the changed ``ID`` constant

In release 1.1 the ECO script placed the new cells in free sites and moved
no placed cell. Every new flop became a scan flop in one of the top's
existing core chains, so the chain count was unchanged, and the new flops and
clock gates were joined to existing leaves of the clock tree. Routing was
incremental, and timing repair could resize or buffer but not move a cell.
The ECO's own targets were at most 300 added cells, tightened to 260 from the
163 cells of the synthesized patch, no moved cell, removed cells only where a
gate is replaced (none was), and at most 750 rerouted nets, derived from the
new nets and the nets that the patch tapped before the run. Every target of
release 1.0 still held, including the clock, hold at the fast corner,
insertion and skew, IR drop, the read latency of 5 cycles, the region rate,
the die area, no withdrawn shape and full scan. The 1.1 top had its own
sign-off configuration, with the same locked limits as the top and a
``[frozen]`` table whose start was release 1.0's routed top.

Release 1.2
-----------

Release 1.2 implements release 1.1's function again from RTL to GDS at both
levels, with the outline, the top's pins and pin order and the two-by-two
partitions of release 1.1, and with fewer placed cells and less power. Its
goals are at most 21,900 placed cells at each level, at most 31.4 mW for a
partition and at most 148 mW for the block at the typical corner on the
sustained workload, besides every target of releases 1.0 and 1.1.

The breakdown of release 1.1's function, built anew with release 1.0's flow
(``runs/breakdown.rst``), places 23,266 cells in the partition and 23,447 in
the top. Synthesized logic is 17,860 and 14,580 of them. The rest are repair
buffers (2,212 and 4,612), hold cells (611 and 1,552), ties (1,260 and 928),
the clock tree (646 and 1,103), port buffers and diodes. The partition draws
32.79 mW at sign-off, of which the flops take 14.29, the SRAMs 7.74, the
combinational logic 5.12, the clock tree 4.48 and repair buffers 1.12. The
block draws 154.68 mW, four partitions and the top's own 23.52 mW. Sign-off
counts each flop's unconditioned clock-pin power group at full activity,
so its flop figure is 4.48 mW a partition above the layout tool's, which
makes a flop's clock pin the largest single item of the power account.

The recovery takes each cause in turn:

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 12 18

   * - cause in the breakdown
     - fix
     - cells (partition, top)
     - mW (partition)
     - why
   * - 606 enable registers in the partition and 714 in the top, clocked
       every cycle through a multiplexer, and the command, load and write
       data words loaded every cycle although every reader checks the valid
       bit
     - clock gates in the RTL whose enable is each group's load condition
       (the partition's partial sums excepted, review finding G1)
     - -300, -1,100
     - -3.8
     - the commands come in 12% of cycles and the loads in 3%, so a gated
       group takes no clock-pin energy most of the time, and each gated bit
       loses its multiplexer
   * - each SRAM constant pin has its own tie cell, and repair shares the
       registers' reset ties loosely
     - one tie cell for up to eight pins within 50 um, kept from repair
     - -740, -400
     - 0
     - 828 SRAM pins in the partition, 414 in the top
   * - the scan enable and the core reset are buffered net by net by repair
     - a planned tree of eight loads to a buffer
     - -150, -300
     - small
     - 590 and 991 buffers against about 440 and 705
   * - hold cells padded on the tree's placement estimates, and at the top
       with chains of the smallest buffer
     - hold repaired on global routes and extracted wires only, and at the
       top without that buffer
     - -200, -500
     - small
     - the top's gated branches and trunk taps still change after the tree,
       and a chain of five 40 ps buffers pads what one larger cell does
   * - the flow counts a tenth of the via resistance
     - the technology LEF's cut resistance in the flow's copy of the platform
     - more repair, fewer surprises
     - 0
     - the partition's views then carry the insertion that the flat check
       measures
   * - the partition keeps 0.57 ns of setup and loads 15% under its
       capacitance limits
     - denser placement (0.70), a 12% capacitance margin (the slow corner's
       wires), spare setup to smaller cells
     - -100 to -300
     - -0.6
     - shorter nets and smaller cells switch less capacitance
   * - the top's global route ends over its capacity at the central
       channel's south mouth
     - no reserve on Metal4 and TopMetal1, a 30% placement limit under the
       mouth
     - 0
     - 0
     - ``runs/recovery.rst``

Partition synthesis lost fewer cells to the gates than its enable registers
suggest (18,516 to 18,202), since the gated words that used to load every
cycle had no multiplexer, and the partial sums keep theirs.

The write data into a partition's SRAMs hold for 0.4 ns at the fast corner,
and 343 hold cells pad their 256 data pins. Clocking the write data
registers later would mend that at the clock, but it moved the block's flat
skew to 1.1 ns against the 0.7 ns limit, which is almost spent by the
SRAMs' 0.3 ns clock lead, so the pads stay. The flops that do load in most
cycles (the lanes' pipeline, 95% busy on the sustained workload, and the
accumulators) keep their clock, and their clock-pin energy limits the
partition's power at about 28 mW. Repair buffers on the top's long band and
channel nets, fanout buffers under the cells' limit of eight loads and the
SRAM read data's repeaters (256 a partition, set by the SRAM's 64 fF load
limit) limit the cell counts.

Release 1.2.1
-------------

Release 1.2.1 keeps release 1.2's RTL, function, partition, outline, pins
and pin order, and changes the top's layout flow in three ways. The clock
groups that the trunk feeds are lined up on the fixed aims of the clock
budget (section "Clock tree"), so that the top's clock no longer hangs on
small changes in the partition's views. The routed-layout repair reroutes
any net that the router took far round a crowded patch and repeats while a
limit is missed, since one such net of release 1.2 drove 392.5 fF against
the cells' 300 fF. The final stage of both levels stops on any slew,
capacitance or fanout miss at the limits that the sign-off configuration
and the constraints state, with the SRAM read data pins held to 64 fF.

Release 1.3
-----------

Release 1.3 is the block's 125 MHz grade, a drop-in for release 1.2.1 with
the same function, read latency, region rate, outline, pins and pin order. A
part that meets 8.0 ns also meets 8.5 ns. Its constraints and limits:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2.1
     - release 1.3
   * - ``clk`` in ``func``
     - 8.5 ns
     - 8.0 ns
   * - channel data, descriptor, result budgets
     - 3.4, 3.8, 4.25 ns
     - 3.2, 3.6, 4.0 ns
   * - crossings and asynchronous inputs
     - bounded to 8.5 ns
     - bounded to 8.0 ns
   * - partition row and scan budgets in ``func``
     - 4.25 ns
     - 4.0 ns
   * - clock insertion, flat skew
     - 5.1, 0.7 ns
     - 4.8, 0.66 ns
   * - placed cells per level
     - 21,900
     - 22,550
   * - power of a partition, of the block
     - 31.4, 148 mW
     - 33.4, 157 mW

``reg_clk`` (20 ns, 9 ns budgets), scan shift (40 ns), the uncertainties and
the 5% derate are unchanged. The external budgets are release 1.2.1's scaled
by 8.0/8.5 and rounded up, and the power limits are release 1.2's energy per
region at the faster clock.

Timed at 8.0 ns, release 1.2.1's routed layouts missed setup by 0.361 ns
flat, and by 0.030 ns in the partition alone. The misses fall into the
classes of ``runs/speed_grade.rst``, and each class is mended at its cause:

.. list-table::
   :header-rows: 1

   * - class
     - worst at 8.0 ns
     - cause
     - fix
   * - lanes' logic
     - -0.031 ns
     - cells sized for 8.5 ns, and the partition's spare setup given to
       smaller cells
     - synthesis and repair at 8.0 ns; the lanes then keep +0.160 ns (a
       stage of the square root, run p80k), so no stage moves and no RTL
       changes
   * - SRAM read data
     - -0.022 ns
     - DOUT 6.42 to 6.56 ns after the macro's clock, derated, with a
       0.3 ns lead
     - SRAM clock lead of 0.35 ns in the partition's clock plan (0.4 ns
       leaves the clock budget no room)
   * - register port crossing (``held_addr`` to ``read_hold``)
     - -0.361 ns
     - weak gates in the read multiplexer, sized for the 8.5 ns bound
     - repair at the 8.0 ns bound
   * - band to partition (``ld_data_east`` to ``u_part1``)
     - -0.353 ns
     - ``buf_1`` repeaters from the capacitance repair
     - repair at 8.0 ns; the partition's load pins carry 6.3 ns of the
       period, which the wire from the band's west end takes (section
       "Partition port budgets")
   * - row ports' pre-add and the combine
     - -0.320 ns
     - ripple adders with weak last gates, met at 8.5 ns with 0.19 ns
     - synthesis and repair at 8.0 ns
   * - scan input in ``func``, data port
     - -0.137 ns
     - wire to the upper partition and to the north band
     - repair at 8.0 ns; the partition's scan pins carry 6.0 ns

No constraint was loosened and no timing exception was added. The central
channel does not limit timing at 8.0 ns, so its band-to-band nets stay where
they are. The top's clock budget is re-derived for the partition's 0.35 ns
SRAM lead and the grade's 0.66 ns (section "Clock budget"). The sequencer's
working copies of the programmed registers are clocked 0.15 ns ahead of
their sources, which takes most of the top's hold cells away
(``runs/top_hold_cells.rst``). The RTL is that of releases 1.2
and 1.2.1, last changed at commit e53ae41, so 1.3 has no RTL change and no
new RTL freeze, and the locked testbench runs unchanged at 8.0 ns.

Release 1.4
-----------

Release 1.4 adds spare cells and decoupling capacitors to both levels of
release 1.3. The RTL, function, 125 MHz grade, outline, pins, pin order and
limits are release 1.3's, and the locked testbench runs unchanged.

Spare cells
~~~~~~~~~~~

The spares are sized for the late fixes that this design is most likely to
need, each made in metal alone:

.. list-table::
   :header-rows: 1

   * - late fix
     - cells it takes
   * - a register field or its decode in ``u_regs``
     - a scan flop with reset, a multiplexer for its load enable, a
       two-input gate for the address decode, a multiplexer or AND-OR gate
       into the read data
   * - a sequencer condition in ``u_seq``
     - a two-input gate or an AND-OR-invert gate, an inverter
   * - a lane's control or valid term
     - a two-input gate, a flop to delay the term by a cycle
   * - the result's format in ``u_cf``
     - an exclusive-or or a multiplexer per bit, a buffer for a field that
       fans out

A cluster holds one cell of each of these kinds, two of the inverter and
the flop, and the tie cells that hold its inputs:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
   * - two-input NAND, NOR, AND, OR
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_2``,
       ``sg13g2_or2_2``
     - 1 each
   * - inverter
     - ``sg13g2_inv_2``
     - 2
   * - multiplexer
     - ``sg13g2_mux2_2``
     - 1
   * - exclusive-or
     - ``sg13g2_xor2_1``
     - 1
   * - AND-OR-invert
     - ``sg13g2_a21oi_2``
     - 1
   * - buffer
     - ``sg13g2_buf_8``
     - 1
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 2
   * - tie-high, tie-low
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1, 3

A cluster is 16 cells (12 spare gates and flops, 4 ties) on three rows,
34.6 um wide and 287 um2 in all. The buffer drives 0.3 pF, the load limit,
in 0.40 ns at the slow corner, so that an ECO net can cross a band. No clock gate is included. A register added late takes its
load enable through the cluster's multiplexer as a hold loop, whereas a
clock gate would need its own branch of the tree joined to a leaf, which a
metal change cannot balance.

**Reach.** An ECO gate lies within a distance R of a logic cell that it
joins, so the net between them runs at most 1.41 R of wire. At the slow
corner the NOR and AND-OR-invert gates rise at 5.7 ns/pF, so at the flow's
0.173 fF/um of signal wire a net of 1.41 R costs them 1.41 x 0.173 x 5.7 x R
ps. Holding that to 5% of the 8.0 ns period (0.4 ns) gives R = 290 um, and
the reach is set at 250 um, where the wire costs 0.35 ns and the slew stays
at 0.48 ns, under a fifth of the cells' 2.5 ns limit. The exclusive-or, the
weakest cell of the kit's kind at 9.7 ns/pF, meets the same budget only to
170 um, so a longer exclusive-or net is driven through the cluster's buffer.
A net whose ends lie more than 2R apart has a spare within reach of one end
and reaches the other over its own wire. The control registers (valid,
state, issue, bank select and clamp terms in the partition; the sequencer's
and the register port's handshake and state, and the coherence-factor
stepping, in the top) keep a spare within a closer reach, 125 um in the
partition and 200 um in the top.

**Places.** The hook ``flow/scripts/spares.tcl`` runs after global
placement, before the scan chains are stitched and before the tree. It
divides the core into 10 um bins and picks cluster centres by a greedy
cover, control registers weighing four times another cell, until every bin
that holds logic, and every bin of the rows within 100 um of logic, lies
within the reach, and every control register within the closer reach. The
rows near the logic are covered too, since repair still moves cells after
the hook (one inverter moved 515 um off a sagging rail in build p14c, and
landed amid other logic). Rows farther from logic get no cluster, since a
spare flop there has no branch of the tree near it and stretches the tree
(build p14k). The cover works 34 um short of each reach, since a cell lies
up to 7 um from its bin's centre, a spare up to 17 um from its cluster's
centre, and legalization moves both a few microns. Clusters keep 50 um from
every macro, which takes in the 40 um halo and the pin access, and at the
top they keep off the partitions and off the central channel and 60 um to
either side of it through both bands, which keeps the channel's mouths
clear. Each cluster takes the free footprint on rows nearest its centre. The
count follows from the cover, and the closer reach of the control registers
adds clusters where the control logic lies. At these reaches the cover takes
28 clusters in a partition, 2.0% of its placed cells, and 35 in the top,
2.5%: the top's logic lies in two bands across the whole die, so its rows
rather than its cell count set the number. The cell account and the status
table count the spares apart from the function's cells.

**Connections.** Every input is tied low through the cluster's tie-low
cells, eight inputs a cell at most, the cells' fanout limit, and the flops'
reset is tied high through its tie-high cell. The outputs are left open. The
spare flops are on the clock tree of ``clk``, ungated, and in the scan
chains. A register added at 8.0 ns must be clocked with the insertion of its
neighbours, within a skew budget that is already 0.55 ns spent, and the
tree's leaves drive up to eight sinks, the fanout limit, so a flop joined to
the tree later in metal would first need a leaf with room, and its arrival
would be unknown until then. On the tree, the tree builder balances each
spare flop with the registers around it, at the cost of a clock pin's
switching (56 flops in the partition, 70 in the top, under 2% of each
level's clock pins). Joining them after the tree instead, to leaves with
room or to a buffer of their own, spread the partition's insertion from
0.15 ns to 0.68 ns (build p14l), so they stay with the tree builder. In the
chains, a flop that a fix takes is scanned without restitching. A register
of the ``reg_clk`` domain takes a spare flop whose clock pin is moved in
metal to a ``reg_clk`` leaf with room, and which leaves its ``clk`` chain
(section "Spare cells" of the integration notes).

**Protection.** The spares are placed locked, and the spare gates, ties and
their tie nets are marked dont-touch when they are made, so that no repair
resizes, buffers or removes them, tie merging leaves their ties, and the
legalizer and the fillers work round them. The flops are marked dont-touch
once the tree is built, since the tree builder connects their clock pins,
and the top's routed-layout repair leaves them on their driver when it
splits a wide clock net.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - share of placed cells
     - area
   * - ``sos_part``
     - 28
     - 448
     - 2.0%
     - 8,027 um2
   * - ``sos_top``
     - 35
     - 560
     - 2.5%
     - 10,034 um2

Decoupling
~~~~~~~~~~

On the sustained workload at 125 MHz a partition draws 30.85 mW and the top's
own cells 21.66 mW (release 1.3), so in each 8.0 ns cycle a partition takes
206 pC from its supply and the top 144 pC. The cells are timed at the slow
corner's 1.08 V, 0.12 V under the 1.20 V supply, and the static drop of both
levels takes 3 mV of that margin (0.07% and 0.17%, release 1.3), which leaves
0.117 V for the droop. If the whole of a cycle's charge came from on-die
capacitance, with none from the grid within the cycle and none counted from
the cells' and SRAMs' own capacitance, that droop would need 1.76 nF in a
partition and 1.23 nF in the top.

The kit's ``sg13g2_decap_8`` holds 35.5 fF in 12.7 um2 at the typical
corner (2.80 fF/um2) and ``sg13g2_decap_4`` 17.9 fF in 7.3 um2 (2.47 fF/um2),
measured by ``scripts/decap_capacitance``. After global routing a
partition's free sites hold 1.48 nF at most. The partition places 1.40 nF,
95% of that, and keeps 1.35 nF once the routed-layout repair has made room
for its cells. Release 1.4's partition draws 31.21 mW, 208 pC a cycle, so
its droop is bounded at 0.154 V (12.8%), 0.037 V over the margin, and the
shortfall stands as an open point: the outline is fixed, and the bound
leaves out the grid's charge within the cycle and the cells' and SRAMs' own
capacitance. The top needs 1.23 nF and places 1.40 nF, an eighth over for
what the routed-layout repair takes back (of 1.30 nF placed, build t14o kept
1.18 nF), out of 2.66 nF that its free sites hold, and keeps 1.33 nF.
Release 1.4's top draws 22.32 mW of its own, 149 pC a cycle, so its droop
is bounded at 0.112 V (9.3%), within the margin.

The decap adds leakage of about 22 pW per fF at the typical corner (both
cells, from the kit's Liberty), 80 pW per fF at the fast corner and 6 pW per
fF at the slow corner: 30 uW in a partition and 30 uW in the top at the
typical corner (112 and 110 uW at the fast corner). That is about five times
the leakage of a partition's logic, but under 0.4% of either level's power at
any corner. The sign-off power check counts it (a partition's leakage is
36.5 uW there, 6.4 uW of it the logic's), and ``make power-corners``, which
reads the netlists without the decap cells, leaves it out.

The hook ``flow/scripts/decap.tcl`` runs ahead of detailed routing, so that
the router sees the cells' Metal1. Every gap in the rows takes the same
share of decap, so that each band and lane gets its part by its free area,
and the cells are locked. Sites in the top's central channel, whose region
holds only its repeaters, and under hard blockages stay free, and the
fillers take the sites that are left once routing is done. The routed-layout
repair removes the decap cells under and within 5 um of a cell that it adds
or moves, and never adds one. The final reports give each level's decap
count and capacitance.

Releases up to 1.3 left decap out because decap placed after routing was
held to break the Metal1 space rule M1.b. The kit's decap cells keep their
Metal1 plates 0.13 to 0.175 um inside the cell edge, and no other cell of the
library has Metal1 nearer than 0.105 um to its edge, so a decap beside any
cell keeps at least 0.235 um against the rule's 0.18 um. Only Metal1 that
the router draws in a site that was empty while it routed can come nearer.
On release 1.3's routed partition and top, decap placed after routing by
the platform's own filler step gave no M1.b marker, since the router's only
Metal1 there is the landing of each Via1 on a pin, inside the pin's cell
(``runs/decap_m1b.rst``). A layout with one decap moved 0.06 um toward its
neighbour shows the marker. No marker could be made by the router, so the
cause rests on the cells' layout. Placed before detailed routing, the
plates are obstructions that the router keeps its Metal1 clear of, and both
kinds are clean at both levels, so neither is left out.

