Dibrugarh-SOS interface
=======================

The block has three valid/ready channels on the core clock ``clk`` (region
descriptor, channel-data load and result) and a four-phase register port on
its own clock ``reg_clk``. A transfer takes place on a rising edge of its
clock at which both valid and ready are high. A sender keeps valid and data
unchanged until the transfer. The number formats are those of ``plan.rst``.

This page describes release 1.1 (commit 114e456), which adds the
``SPEED_MASK`` register to release 1.0 (commit 2b00f58), and the main line,
which holds the same function. The ports of both levels and the partitions'
RTL are those of release 1.0.

Ports of sos_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 125 MHz (117.6 MHz up to release 1.2.1)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - ``clk``
     - region descriptor handshake
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - region descriptor
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1
     - ``clk``
     - channel-data handshake
   * - ``load_data``
     - in
     - 256
     - ``clk``
     - one beat of the region load
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - ``clk``
     - result handshake
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - region result
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - 1
     - ``reg_clk``
     - four-phase request and acknowledge
   * - ``cfg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, bits 1:0 ignored
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32
     - ``reg_clk``
     - write and read data
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes: resets come straight from the pins
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 during scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - ``clk``, ``reg_clk``
     - scan chains: bits 15:0 are the partitions' (chain ``i`` of
       ``u_partj`` at bit ``4j+i``), bits 22:16 the top's core chains and
       bit 23 the top's ``reg_clk`` chain

Port timing
-----------

Budgets are the outside delays in functional mode, counted from the mean
clock arrival at the block's registers, for inputs and outputs alike. The
drivers are ``sg13g2_buf_4`` and the loads 15 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - 125 MHz grade (release 1.3)
     - 117.6 MHz grade (up to release 1.2.1)
   * - ``load_*``
     - ``clk``
     - 3.2 ns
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
     - ``reg_clk`` (20 ns)
     - 9 ns
     - 9 ns
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - bounded to 8.0 ns
     - bounded to 8.5 ns

In scan shift both clocks run at 40 ns and the scan ports carry 16 ns each
way. The clock tree reaches every flop and SRAM within 4.8 ns of the ``clk``
pin at the slow corner, with a skew of at most 0.66 ns (5.1 and 0.7 ns for
the 117.6 MHz grade).

Region descriptor
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 4:0
     - region slot, which selects the score-map entries
     - 0 to 31
   * - 15:5
     - not used
     -
   * - 31:16
     - ``x_tx``, lateral position of the transmit element
     - signed, 1/256 mm
   * - 47:32
     - ``x0``, lateral position of line 0
     - signed, 1/256 mm
   * - 63:48
     - ``z0``, depth of row 0
     - unsigned, 1/256 mm

``desc_ready`` is high when no region is being loaded or computed and the
last partial sums of the previous region have left the partitions. After the
transfer the block copies ``SCALE``, ``LINE_STEP``, ``ROW_STEP`` and
``SPEED_MASK`` into its working registers and sends the channel positions and
apodization weights from ``PITCH`` and ``APOD`` to the lanes. The region is
computed, and its best speed chosen, with these values whatever is written
afterwards, even when the next region is accepted before its result.

Channel-data load
-----------------

After a descriptor is accepted, ``load_ready`` is high until the region's
2,052 beats have been taken, and low otherwise. The beat layout is given in
``plan.rst``. The block counts the beats of each region from its accepted
descriptor, so the channel memory must start every region at beat 0. The
compute phase starts when the last beat has been written and the result
stage has taken the previous region.

Result
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - best speed index ``s`` (speed ``1450 + 10s`` m/s with the reset
       table), 0 with no signal
   * - 19:4
     - ``CF`` of the best speed, 0 with no signal
   * - 24:20
     - region slot from the descriptor
   * - 25
     - out-of-window, set when a delay of the region was clamped at any
       speed
   * - 26
     - no signal (below)
   * - 31:27
     - zero

Only the speeds enabled in the region's copy of ``SPEED_MASK`` can be chosen.
If every enabled speed has a zero denominator, or the mask is zero, the result
has the no-signal bit set and its speed and ``CF`` fields are 0. Otherwise the
lowest enabled speed is taken first, and a later enabled speed replaces it only
with a higher ``CF``. Ties therefore go to the lowest enabled index, and a
disabled speed is never reported, even when every enabled ``CF`` is 0. Every
speed is still beamformed and scored, so the score maps hold all 16 entries of
a region, and the out-of-window bit and ``CLAMP_COUNT`` count the clamped
delays of every speed, enabled or not.

A result is offered once the last pixel of its region has been added to the
score maps and its 16 coherence factors have been divided. ``res_valid`` and
``res_data`` then stay unchanged until ``res_ready``. While a result waits,
the next region can be loaded, but its compute phase does not start.

Outputs are defined only where this page says so. ``res_data`` outside
``res_valid``, ``cfg_rdata`` outside an acknowledged read and ``scan_out`` in
``func`` may hold any value, and a user must not read them.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The requester sets
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``, and
holds them until ``cfg_ack`` rises. ``cfg_rdata`` is valid while ``cfg_ack``
is high. The requester then drops ``cfg_req``, and the block drops
``cfg_ack``. A new request may start once ``cfg_ack`` is low. ``cfg_ack``
rises within 8 ``reg_clk`` cycles of the first ``reg_clk`` edge that samples
``cfg_req`` high, or of the first ``reg_clk`` edge after the end of a core
reset that the request meets (9 with ``clk`` at 8.5 ns), and a ``PITCH``
write or an ``APOD`` access held by a configuration send waits up to 65
``clk`` cycles more.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``ID``
     - RO
     - 0x534F5302
     - block identity and version (version 2)
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - bit 0 load phase, bit 1 compute phase, bit 2 result waiting,
       bits 15:8 results transferred (modulo 256); bit 1 lasts until the
       region's last partial sums have returned, and bits 1 and 2 read 0
       while those sums are combined and the coherence factors are divided
   * - 0x0008
     - ``CLAMP_COUNT``
     - RO, write clears
     - 0
     - clamped delays since the last clear, saturating at 2^32 - 1
   * - 0x000C
     - ``PITCH``
     - RW, 16 bits
     - 1229
     - element pitch, 1/4096 mm
   * - 0x0010
     - ``LINE_STEP``
     - RW, 16 bits
     - 77
     - lateral step between lines, 1/256 mm
   * - 0x0014
     - ``ROW_STEP``
     - RW, 16 bits
     - 20
     - depth step between rows, 1/256 mm
   * - 0x0018
     - ``LAST_RESULT``
     - RO
     - 0
     - the last result word that was transferred
   * - 0x001C
     - ``SPEED_MASK``
     - RW, 16 bits
     - 0xFFFF
     - speeds that may be chosen as the region's best speed, bit ``s`` set
       for speed ``s``
   * - 0x0100 + 4s
     - ``SCALE[s]``, s = 0 to 15
     - RW, 18 bits
     - see ``plan.rst``
     - samples per length unit at speed ``s``
   * - 0x0200 + 4g
     - ``APOD[g]``, g = 0 to 63
     - RW, 16 bits
     - Hanning
     - apodization weight of channel ``g``
   * - 0x1000 + 8e + 4h
     - ``NUM_MAP[e]``, e = 0 to 511
     - RO
     - none
     - numerator entry ``e``, low word for ``h = 0``, high word for ``h = 1``
   * - 0x2000 + 8e + 4h
     - ``DEN_MAP[e]``, e = 0 to 511
     - RO
     - none
     - denominator entry ``e``

Unused bits of a register read as 0. Other addresses read as 0 and ignore
writes, and writes to read-only registers other than ``CLAMP_COUNT`` are
ignored. A read of ``SPEED_MASK`` returns the programmed mask in bits 15:0 and
0 in bits 31:16, not the copies that regions in progress use.

Release 1.0 reads 0x534F5301 from ``ID`` and has no ``SPEED_MASK``, so a read
of 0x001C returns 0 and a write there is ignored. Every speed can be chosen in
release 1.0, and release 1.1 with ``SPEED_MASK`` at 0xFFFF gives the same
results.

Where requests meet
-------------------

* The working copies of ``SCALE``, ``LINE_STEP``, ``ROW_STEP`` and
  ``SPEED_MASK``, and the channel positions and weights sent from ``PITCH``
  and ``APOD``, are taken one ``clk`` cycle after a descriptor transfer. A
  write to one of them that the core performs at the edge of the transfer or
  earlier therefore applies to the accepted region, and a later one applies
  from the next region. A requester cannot place the cycle in which the core
  performs its write, so a write in flight at an acceptance applies to that
  region or to the next, and never in part. A region uses either the whole old
  or the whole new value of each register.
* A write to ``PITCH`` or ``APOD`` that arrives while the block sends the
  configuration of a newly accepted region is held, and its ``cfg_ack``
  delayed, until that configuration has been sent, so it takes effect from
  the next region.
* A score-map read is served in a cycle in which the region's updates leave
  the memory free. During a region it returns the entry either before or after
  an update that is in flight, and the order is free. The two words of one
  entry are separate reads and may come from different updates.
* A write to ``CLAMP_COUNT`` in the same cycle as an increment leaves the
  increment: the clear takes effect first.
* ``STATUS`` and ``LAST_RESULT`` are sampled when the read is performed.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
synchronizers, so the logic leaves reset on the second or third rising edge
of its clock after the pin rises. A reset of one domain leaves the other
running.

Core reset (``rst_n``)
   The sequencer, lanes, combine, result stage and all registers of the core
   domain return to their reset values (``SPEED_MASK`` to 0xFFFF, like
   ``PITCH``, ``SCALE`` and ``APOD``). ``desc_ready``, ``load_ready`` and
   ``res_valid`` are low during the reset, and a region in progress is
   dropped. After the reset the block waits for a descriptor: the channel
   memory and the descriptor source must restart at a region boundary, and a
   load beat offered before the next descriptor is not taken. The score maps
   are not cleared, and a region's first pixel overwrites its entries.

   The core reset is also synchronized into the ``reg_clk`` domain, and
   ``cfg_ack`` never rises while it lasts. A core reset that arrives at the
   ``reg_clk`` edge where ``cfg_ack`` would rise either lets it rise, so that
   the access counts as acknowledged before the reset, or keeps it low, so
   that the access is withdrawn. The address, write data and read data of the
   access are whole in both cases. A request that has not been
   acknowledged when the reset arrives is withdrawn and performed once the
   reset has ended, on the reset values, even if the core had already
   performed it. A request raised during the reset waits for its end in the
   same way. An access that has been acknowledged is never performed again.
   If ``cfg_ack`` is high when the core reset arrives, it stays high until
   ``cfg_req`` falls and then falls as after any access, so the four-phase
   order holds across the reset and the next request gets its own
   acknowledge.

Register port reset (``reg_rst_n``)
   ``reg_rst_n`` is held low for at least two ``reg_clk`` cycles (40 ns), at
   either clock grade. A score-map read that the core took before the reset
   then ends while the port is still in reset; after a shorter pulse its
   completion can acknowledge the next request with the interrupted read's
   word. The request state and ``cfg_ack`` are cleared at once, whatever
   ``cfg_req`` does, because this is the reset of the requester's own domain
   and the requester is expected to restart with it. The core domain keeps
   running, and its registers, ``SPEED_MASK`` among them, keep their values.
   The address, write data and read data held across the crossing have no
   reset, so an access that the core had already taken completes with its own
   data, and a request that is still high after the reset is taken as a new
   request, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` as they are
   then.

Ports of sos_part
-----------------

Every input and output of the partition is registered inside it, apart from
the clock, the reset, the strap and the test ports. All signal pins are on
the port edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronized again inside
   * - ``part_id``
     - in
     - 2
     - partition index, a static strap
   * - ``ld_valid``
     - in
     - 1
     - a load word for this partition
   * - ``ld_base``
     - in
     - 1
     - the word holds four window bases (a header beat)
   * - ``ld_addr``
     - in
     - 11
     - for samples: bit 10 lane, bit 9 bank, bits 8:0 macro address; for
       bases: bits 1:0 the header beat ``h``
   * - ``ld_data``
     - in
     - 64
     - the partition's word of the beat
   * - ``cmd_valid``
     - in
     - 1
     - a command
   * - ``cmd_data``
     - in
     - 84
     - a pixel or configuration command (below)
   * - ``psum_valid``
     - out
     - 1
     - the sums of one pixel and speed
   * - ``psum_s0``, ``psum_s1``
     - out
     - 19
     - ``S`` of lane 0 and lane 1, signed
   * - ``psum_q0``, ``psum_q1``
     - out
     - 34
     - ``Q`` of lane 0 and lane 1
   * - ``psum_clamp0``, ``psum_clamp1``
     - out
     - 4
     - ``C`` of lane 0 and lane 1
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the partition's four scan chains

``cmd_data`` bit 0 gives the kind of command.

.. list-table::
   :header-rows: 1

   * - kind
     - bits
     - field
   * - pixel (bit 0 = 0)
     - 16:1
     - ``x``, lateral position of the pixel, signed
   * -
     - 48:17
     - ``z^2``, unsigned
   * -
     - 65:49
     - ``dT``, unsigned
   * -
     - 83:66
     - ``SCALE[s]`` of the speed
   * - channel (bit 0 = 1)
     - 6:1
     - global channel ``g``
   * -
     - 22:7
     - ``xc(g)``, signed
   * -
     - 38:23
     - ``APOD[g]``
   * -
     - 83:39
     - zero

A channel command updates the lane that owns ``g`` (partition
``g[5:4] = part_id``, lane ``g[3]``, channel ``g[2:0]``). A pixel command
starts eight cycles of work in each lane, one channel a cycle from channel 0,
and pixel commands come at most once every eight cycles. Each pixel command
gives exactly one ``psum_valid`` cycle, in the order of the commands and at a
fixed latency, for both lanes together. The sums and clamp counts of both lanes
change only in a ``psum_valid`` cycle and hold until the next one, and they
are 0 from a reset until the first. A partition accepts no command and no
load word while it is in reset, and the top sends neither then.

A partition is reset only with the whole core domain. Its reset drops the
commands in flight, which then give no ``psum_valid``, and leaves the window
bases, channel positions and weights undefined, so the top sends them again
before the next region. The bank contents survive, but a region is always
loaded whole after a reset.
