Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and who worked concrete cases through it:
ordinary operation, limits and errors, mode changes, and the budgets of area,
pins, timing, clock and power. Each finding below has a failing case, a fix
and the test or run that covers it. Findings R16 and R17 come from the same
kind of review of the specification's own changes (the configuration commands
and the descriptor rule), and R18 and R19 from a second reading of the plan
against the requirements after the RTL freeze. Findings E1 to E4 come from the
review of release 1.1 (the speed mask), whose change plan was read against the
requirements, the plan and the released RTL. They are covered by runs of the
release 1.1 testbench and by the sign-off of the 1.1 top. Findings G1 to G5 come from
the review of release 1.2's clock gates in the partition (commit 7458a25),
which worked cases through the gated RTL, the partition's layout and the
1.1 top against the requirements and the plan. Findings T1 and T2 come
from the same review of the top's clock gates (commit e53ae41), which found
no fault in their function, their reset or their clock domains. Findings C1
to C6 come from the review of release 1.2.1's clock line-up on fixed aims
(commit dd66cb6), which measured a build of it and worked partition views
shifted by 20 and 100 ps, the fast corner, the routed pass and the budget
through it. It found that a shift of one partition's view moves only that
partition's group, and that the two score maps arrive within 0.03 ns.
Findings S1 to S9 come from the review of release 1.3, the 125 MHz grade
(commits 9994e3a to 87407c2: constraints, limits, the partition's SRAM
clock lead and the top's clock budget), which timed the first 8.0 ns build
flat at both corners, measured what the top takes of each partition pin's
budget, and checked every scaled figure. It found the crossing bound sound
(at least 16 ns pass between a held address and its capture) and no other
8.5 ns figure left in the constraints, flow settings or hand-off scripts.
Findings D1 to D11 come from the review of release 1.4's spare cells and
decoupling (the plan's section "Release 1.4" and its hooks), which measured
the first builds with spares and decap (p14c and t14c), recomputed the reach,
the charge and the capacitance, and searched the flow for steps that could
touch a spare. It found the placed cells under the limit at both levels, no
cluster in a channel, a mouth or a macro's clearance, no tie cell over eight
inputs, every spare locked and kept from repair, the globally placed
partition with its spare flops equal to the RTL, and no Metal1 marker in
either level's GDS with the decap placed before routing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A window base taken from the pixel nearest the channel is not the
       least delay. With lines at -9.6 to -5.1 mm, depth 10.0 to 12.4 mm and
       the transmitter at +14.4 mm, channel 0 gets base 900 where the least
       delay gives 820, and 1,503 of its 8,192 delays are clamped.
     - serious
     - The channel memory sends the 64 window bases in four header beats of
       every load (2,052 beats a region). The lanes use them as given and
       clamp ``k - base`` at both ends. The recommended base rule (least
       delay at the fastest speed) is stated for the channel memory.
     - bench run ``offcentre`` against the model
   * - R2
     - A lane that computes the base itself can round differently from the
       channel memory (999.9988 against 1,000.014), so every sample of a
       channel is read one index early and nothing is flagged.
     - serious
     - As R1: bases travel with the data, so no arithmetic has to match
       across blocks.
     - bench run ``offcentre`` (some bases one below the rule)
   * - R3
     - 385 samples do not hold every deep region: the speed range spreads a
       delay by 2.59 samples per mm of path. Clamped far pixels at slow
       speeds would bias the result silently.
     - serious
     - The admissible geometry is stated as a formula (``plan.rst``). Lanes
       clamp and count, the counts leave on ``psum_clamp0/1``,
       ``CLAMP_COUNT`` saturates, and the result has an out-of-window flag.
     - bench run ``deep``
   * - R4
     - A register write to the weight of channel 37 has no path into
       ``u_part2``, and a lane's clamp count has no path out.
     - serious
     - Channel commands on the command bus carry positions and weights, and
       ``psum_clamp0/1`` are partition outputs, both from the first
       synthesis.
     - bench run ``config`` (non-default weights and geometry)
   * - R5
     - The command bus, upper row sums, reset, scan and clock run about
       2,100 um between the bands, over the 0.3 pF limit of every cell.
     - serious
     - Repeaters (buffers and inverters only) in the central channel; the
       buses are registered at both band ends.
     - floorplan check at the top; top placement and electrical check
   * - R6
     - The stock abstract puts an obstruction over the whole partition on
       TopMetal1, so the top's straps short to it or leave the partition's
       supply pins unjoined.
     - serious
     - The partition's abstract leaves TopMetal1 open apart from its strap
       pins, and the top's straps match their width, pitch and offset.
     - top grid, routing and macro checks; IR drop at both levels
   * - R7
     - A core reset in mid-load, with the channel memory still sending,
       deadlocks or leaves later regions out of step.
     - serious
     - After a core reset the block takes nothing until a descriptor and
       counts each region's beats from it; the channel memory restarts at a
       region boundary (``interface.rst``).
     - bench run ``core_reset``
   * - R8
     - ``reg_rst_n`` during a write clears the held address and data, so the
       core writes zeros; ``rst_n`` during the acknowledge returns data from
       a core in reset.
     - serious
     - Held address, write-data and read-data registers have no reset, and
       their clock gates take no core reset. The core reset is synchronized
       into ``reg_clk``, clears the request level and holds ``cfg_ack`` low.
       Its asynchronous assertion reaches no other ``reg_clk`` flop as data,
       and ``cfg_ack`` is the one state bit that changes from wait to
       acknowledge, so a reset that meets that edge either acknowledges the
       access or withdraws it. ``reg_rst_n`` is held low for at least two
       ``reg_clk`` cycles, so that a score-map read the core took before it
       ends while the port is still in reset.
     - bench runs ``reg_reset`` and ``core_reset``; ``make check-reset-data``;
       ``runs/reset_length.rst``
   * - R9
     - A write of the sampling rate at pixel 256 makes half a region use
       another delay law, and nothing reports it.
     - serious
     - Tables are copied into working registers, or sent to the lanes, when
       a descriptor is accepted.
     - bench run ``config`` (writes during region 0)
   * - R10
     - The read path had the macro read and the DOUT capture at one edge,
       though DOUT follows 6.42 ns after the clock.
     - minor
     - Address at edge 0, macro at edge 1, capture through the bank-select
       multiplexer at edge 2, pair select at edge 3, interpolation at edges
       4 and 5.
     - lane latency assertion in every bench run; slow-corner timing of the
       DOUT path
   * - R11
     - With ``LANES = 1`` a region takes 133,120 cycles, over the locked goal.
     - minor
     - The limits keep the two-lane figure; a one-lane build would list the
       goal as pending with its figure.
     - trial synthesis counts (``runs/synthesis.rst``)
   * - R12
     - The cell limits are twice the planned sizes, so a partition of 30,000
       cells would pass.
     - serious
     - Not adopted: the limit is a ceiling, and the cell counts of every
       synthesis are reported against the planned sizes.
     - cell counts in ``runs/``
   * - R13
     - An all-zero region gives 0/0 at all speeds, and ties are undefined.
     - minor
     - ``CF`` is 0 for a zero denominator, ties go to the lowest index, and an
       all-zero region sets the no-signal flag.
     - bench run ``zero_tie``
   * - R14
     - The first update of a region adds to the entry of an older region or
       to power-up contents; ``u_cf`` could start before the last write.
     - minor
     - Pixel 0 writes without adding, and ``u_cf`` starts on the last write.
     - bench run ``reuse`` (one slot twice); gate simulation from random
       memory contents
   * - R15
     - An 80 um north band cannot take the 128 pins of
       ``load_data[255:128]``.
     - minor
     - North band of about 130 um at its west end, pins on Metal3 and
       Metal5.
     - floorplan check of pin sides
   * - R16
     - The 64 channel commands take 64 cycles after a descriptor. A write to
       ``APOD`` in that window would give a region half old and half new
       weights.
     - serious
     - Writes to ``PITCH`` and ``APOD`` are held, with ``cfg_ack``, until
       the channel commands have been sent.
     - bench run ``config``
   * - R17
     - A descriptor accepted right after the last pixel command would send
       channel commands that overwrite a weight that the last pixel still
       needs a few cycles later.
     - serious
     - A descriptor is accepted only once the region's last partial sums have
       left the partitions.
     - bench runs ``workload`` and ``reuse`` (back-to-back regions)
   * - R18
     - Write A is acknowledged and ``cfg_req`` is still high when ``rst_n``
       pulses. Clearing the request state drops ``cfg_ack`` under the high
       request, the port performs A again after the reset, and a requester
       that lowers ``cfg_req`` at once and raises read B takes the repeated
       A's acknowledge for B, which is never performed.
     - serious
     - The core reset withdraws only requests that are not yet
       acknowledged. An acknowledged access keeps ``cfg_ack`` until
       ``cfg_req`` falls and is never performed again.
     - bench run ``core_reset_ack``; the handshake monitor of every run
   * - R19
     - The recommended base, the least index in the block's own arithmetic,
       cannot be reproduced by the channel memory. A least delay of
       2000.004 samples gives base 2000, while the block's index may be
       1999, so a legal region is clamped and flagged.
     - serious
     - Base and admissible span are stated in real arithmetic, the base one
       sample below the floor of the least delay and the span 381 samples.
     - model check with bases from floating point over random regions, the
       old rule seen to clamp; bench cases with such bases
   * - E1
     - Region N runs with mask 0xFFFF and its best speed is 7, and the mask
       is written to 0x0001 while N+1 waits. N+1 is accepted about 3 cycles
       after N's last partial sums and reloads the working copy some 330
       cycles before N's choice runs, so N reports speed 0. A single working
       copy cannot hold the masks of two regions.
     - serious
     - A second copy of the mask for the choice, loaded when the region
       enters compute, which waits until the previous result has been taken.
       The choice reads only that copy. The change adds 48 flops, and the
       cell target is counted again from the patched netlist.
     - 1.1 bench run ``mask_load`` (back-to-back regions, the mask changed to
       0x00F0 and 0x0F00 in turn during every load, each result checked
       against its own region's mask)
   * - E2
     - With mask 0x0002 and a zero numerator at every speed, a choice that
       starts at speed 0 and gates only its update with the mask reports the
       disabled speed 0. A zero mask with signal leaves the no-signal bit
       clear. For mask 0x0002 on an all-zero region the rules of the lowest
       enabled speed and of no signal disagree.
     - serious
     - No-signal is decided first. It is set when every enabled speed has a
       zero denominator or the mask is zero, and the speed and ``CF`` fields
       are then 0. Otherwise a found flag takes the first enabled speed, and
       a later enabled speed replaces it only with a higher ``CF``.
     - 1.1 bench run ``mask_cases`` (all three cases), on the RTL and in
       the sign-off gate simulation of both 1.1 netlists (release run of
       114e456)
   * - E3
     - The change plan left the mask alone at a core reset, while ``PITCH``,
       ``SCALE`` and ``APOD`` return to their reset values. Resetting the mask
       from ``reg_rst_n`` instead would add a reset crossing into ``clk``
       that could change the mask inside the copy's setup window.
     - serious
     - The mask is a register of the core domain. The core reset returns it
       to 0xFFFF, and the register-port reset leaves it, so no crossing is
       added.
     - 1.1 bench runs ``core_reset`` and ``reg_reset`` (``PITCH`` and
       ``SPEED_MASK`` programmed and read back, the next region checked and
       ``SPEED_MASK`` accessed in the first cycle after each reset ends);
       the crossing check of sign-off on the 1.1 top
   * - E4
     - A write that meets a descriptor acceptance was said to take effect
       from the next descriptor, which is ambiguous against a copy taken one
       cycle after the transfer, and the requester cannot place the cycle in
       which the core performs the write.
     - minor
     - The rule of ``SCALE`` applies exactly. A write in flight at an
       acceptance applies to that region or to the next, never in part.
     - 1.1 bench run ``mask_cases`` (a ``SPEED_MASK`` write stepped across a
       descriptor acceptance, every region with the whole old or the whole
       new mask)

   * - G1
     - The partial sums sat behind a clock gate that is shut in reset, so a
       simulation that starts with the partition's synchronized reset
       already low sees no falling edge and never clears them. From random
       start states the partition bench reported sums that were not 0 in
       reset (14 of 64 starts in Verilator, 4 of 8 in the four-state
       simulator). Silicon clears them on the level.
     - minor
     - The partial-sum registers are enable registers on the free clock
       again, as in release 1.1 (commit 6cba86d).
     - 64 random starts of the partition bench (none fails); ``make sim``
   * - G2
     - The gates raise the partition's insertion at the slow corner from
       1.12 to 1.26 ns to 1.30 to 1.44 ns, and in release 1.1's top the flat
       skew then reaches 0.78 ns, over the 0.7 ns limit.
     - minor
     - The top's tree is built anew on the partition's new timing views,
       and the integration notes give the new insertion.
     - own flat clock check (``make check-clock``) in the release run
   * - G3
     - The setup slack of the new gate enables was read with port delays
       from the ideal edge. Measured as the flow and sign-off measure it,
       the load gate keeps 2.09 ns and the command gate 2.89 ns, against
       the 3.5 ns first stated.
     - note
     - None needed in the design. The record gives the measured figures.
     - sign-off slack of the partition
   * - G4
     - The worst functional hold at the fast corner moves to an SRAM data
       pin behind the gated write data, 0.054 ns in the first layout
       against 0.097 ns in release 1.1.
     - note
     - None needed. Hold is held to 0.05 ns at sign-off.
     - sign-off slack of the partition in the release run
   * - G5
     - Mutant numbers, insertion and cell counts in the records and the
       proofs' comments name release 1.1's figures.
     - note
     - The release's records give the new figures.
     - release run records
   * - T1
     - Synthesis of the gated top falls by 1,142 cells, and the top's placed
       count needed to fall by about 1,500, so the gates alone do not close
       the top's cell goal.
     - note
     - None needed in the RTL. The placed count is judged on the layout.
     - placed cells of the top in the release run
   * - T2
     - The register port's clock takes its first gates, 65 of its 73 sinks,
       and its holding registers take the register port inputs, whose least
       input delay is 0, on a later clock.
     - note
     - None needed in the RTL. The tree and hold of ``reg_clk`` are judged
       on the layout.
     - sign-off hold and the flat clock check in the release run
   * - C1
     - Once routed, the south band's tap net carries 0.326 pF, and the
       routed pass gives its repeater a twin. The line-up found a band's
       registers only below a net named after the tap, so 1,081 of the
       band's 4,081 registers hung from the twin belonged to no group, and
       a stage put ahead of the repeater would have delayed the other 3,000
       alone (0.125 ns apart in a trial on a copy of the layout).
     - serious
     - A tap is known by its net or by its first driver, so the twin's
       registers count with the band, and stages go ahead of the tap's
       first driver, which both branches share.
     - top build k14: the south band counts all 4,081 registers after the
       twin is made (``runs/top_clock.rst``)
   * - C2
     - Both line-ups measured before the repairs, legalization and
       rerouting that follow them, and nothing checked the groups after the
       last change. The rerouted trunk came out 0.055 ns slower, three
       groups ended 0.11 to 0.14 ns off their aims, and the score maps led
       the band aim by 0.16 and 0.19 ns instead of 0.30.
     - serious
     - The groups are held to the budget after the placement pass and
       after the last routed round, and the build stops on a miss. Each
       routed round lines the groups up again. The check counts each
       group's offset after the offset that all groups share, since a
       shift of the whole trunk moves no sink against another.
     - top builds k14 and k14z: every group within 0.08 ns of the shared
       offset (``runs/top_clock.rst``)
   * - C3
     - The budget's skew sum used half a stage of alignment where the
       routed pass allows more (0.76 ns at 0.1 ns of alignment), the basis
       of the planned insertion named a placed arrival, the routing shifts
       did not match the measured ones (bands +0.086 against +0.05), and
       the south band, at 2.94 ns routed without a stage, had no room
       under the 2.93 ns aim.
     - minor
     - The aim is 3.00 ns, the shifts are refitted for each band and kind
       of group, and the budget bounds each group's alignment (0.08 ns),
       latest sink (0.20 ns) and earliest sink (0.38 ns). With the
       partitions 0.12 ns after the bands, which spares hold cells on the
       returning sums, skew sums to at most 0.66 ns. The plan's figures and references are corrected.
     - ``doc/plan.rst``, section "Clock budget"; top builds k14 and k14z
   * - C4
     - A pair of partitions cannot miss the spread stop, since its mean is
       set from its latest sink, and no group's earliest sink was checked.
       A view whose late insertion rises by 0.1 ns takes skew to about
       0.59 ns without a stop.
     - minor
     - Every group's earliest sink is held within 0.38 ns of its mean,
       which bounds a partition's SRAM lead. The flat clock check holds the
       skew limit itself.
     - top builds k14 and k14z
   * - C5
     - The view's insertion inside a partition carries no derate, but is
       added to a pin arrival under the 5% late derate, so the flow placed
       the partitions about 0.06 ns earlier against the bands than flat
       timing does.
     - minor
     - The line-up and the flow's clock report take the view's insertion
       under the constraints' late derate (``PART_VIEW_DERATE``).
     - top builds k14 and k14z; flat clock check in the release run
   * - C6
     - The clock table of the integration notes gives release 1.2's
       insertion, which this change moves.
     - note
     - The table gives the release run's figures.
     - ``doc/integration.rst``
   * - S1
     - The top did not keep to its side of the partition's 4.0 ns row
       budget: flat at the slow corner, ``u_part1/ld_data[38]`` arrived
       6.42 ns after the partition's register mean (``buf_1`` and ``inv_1``
       repeaters of the capacitance repair), so the partition's own
       +2.9 ns on that input was +0.50 ns flat, and a partition change
       that spent more would have failed only at the next top build. The
       plan's split was also misstated (3.75 for 3.875 ns).
     - serious
     - The split follows the measured wire: the partition's load pins
       carry 6.3 ns and the partition keeps 1.45 ns for its input buffer
       and gated port register (1.25 ns failed by 0.023 ns in run p80g);
       commands and sums keep 4.0 ns, where the top takes at most 3.88 and
       3.03 ns. The plan states the split and its arithmetic.
     - partition sign-off with the new budgets (run p80k, +0.161 ns); flat
       timing in the release run
   * - S2
     - The block's scan pins carry 4.0 ns in ``func`` and so did the
       partition's, which left the top's wire between them no time:
       ``u_part2/scan_in[0]`` arrived 5.56 ns after the partition's mean.
     - minor
     - The partition's scan pins carry 6.0 ns in ``func``, the block's
       budget plus 2 ns of wire, as in ``shift``.
     - partition sign-off (run p80k); flat timing in the release run
   * - S3
     - ``PART_CLOCK_MEAN_LEAD`` (0.07 ns) was release 1.2's partition's:
       the first 8.0 ns partition's registers averaged 0.109 ns (0.115 ns
       under the derate) before the view's late insertion, so the line-up
       placed the partitions 0.045 ns early and read their SRAMs' lead as
       0.474 ns where it was 0.41 ns.
     - minor
     - The figure is 0.10 ns, measured on the released partition (0.089 ns,
       0.094 ns under the derate), and the partitions trail the bands by
       0.09 ns on it. The budget is
       re-derived (``doc/plan.rst``, section "Clock budget").
     - top builds t80f and k21d, with the flat clock check on t80f
   * - S4
     - One bound on a group's earliest sink (0.48 ns) served the bands and
       score maps too, so a band sink 0.47 ns early passed every group
       check with the skew at 0.77 ns.
     - minor
     - A pair of partitions may lead by 0.40 ns, a band or score map by
       0.30 ns, which keeps every earliest sink within the budget.
     - ``flow/scripts/top_clock_groups.tcl``; top builds t80f and k21d
   * - S5
     - The group tolerance was cut to 0.05 ns without a build on a second
       set of partition views; earlier line-ups stood 0.062 ns off.
     - minor
     - Built on release 1.2.1's views (run k21) the north band stood
       0.065 ns off, so the tolerance is 0.075 ns and the SRAM lead 0.35 ns
       (0.4 ns left the budget no room).
     - top builds k21 and k21d
   * - S6
     - The integration notes called the power figures those of 125 MHz,
       but they were release 1.2.1's at 117.6 MHz.
     - minor
     - The power section gives the release run's figures at 8.0 ns.
     - release run of 1.3, ``doc/integration.rst``
   * - S7
     - The clock insertion table and the README's targets still gave
       release 1.2.1's figures and limits.
     - minor
     - Both give the release run's figures and the grade's limits.
     - release run of 1.3
   * - S8
     - The project's own bench runs kept an 8.5 ns clock.
     - minor
     - ``tb/run_bench.sh`` runs at 8.0 ns; the locked benches take the
       period as an argument.
     - ``make sim``
   * - S9
     - The scaled skew limit is 0.6588 ns and the partition's power
       33.36 mW, where the grade states 0.66 ns and 33.4 mW.
     - note
     - The grade's limits are kept as stated; the measured figures lie
       under the exact scaled ones too (release run of 1.3).
     - release run of 1.3
   * - D1
     - The reach was missed in the final partition: ``_16180_`` lay 253.4 um
       from its nearest NAND spare against 250 um. The cover was taken at
       global placement, and repair later moved the cell 515 um (it moves
       cells off sagging rails); 135 synthesized cells moved more
       than the cover's 34 um allowance.
     - serious
     - Every bin of the rows within 100 um of logic is covered, not only
       the bins that hold logic at global placement, so a cell that repair
       moves stays within reach (covering every row, as first tried in
       build p14e, put spare flops where the tree has no branch, build
       p14k). A synthesized inverter that repair after the tree moved into the
       top's central channel (build t14o) goes back to the channel's mouth.
       ``make check-spares`` is a step of ``make signoff`` and fails on a
       miss.
     - ``make check-spares`` on builds p14e, t14e, p14o and the final top,
       and in the release run
   * - D2
     - The control registers' closer reach was missed and not reported:
       ``u_row_hi.row_valid`` stood 184.9 um from the nearest NAND spare
       against the 167 um then set, and the hook's warning counted only
       logic bins.
     - minor
     - The hook's warning counts the control registers left out of the
       cover too, and ``scripts/spare_reach.tcl`` checks their reach
       (``SPARE_CONTROL_REACH``, 125 um in the partition, 200 um in the
       top, where the row cover already takes 2.6% of the cells) and fails
       past it.
     - ``make check-spares`` on builds p14e and t14e and in the release run
   * - D3
     - The reach was derived from the NOR and AND-OR-invert gates, but
       ``sg13g2_xor2_1`` rises at 9.67 ns/pF: over 1.41 x 250 um of wire it
       costs 0.59 ns and a 0.86 ns slew, against the 0.4 ns budget, which it
       meets only to 170 um. Two-pin nets whose ends lie over 500 um apart
       (7 of 5,853) have no spare within 250 um of both ends.
     - serious
     - The plan states that the exclusive-or meets the budget to 170 um
       and drives a longer net through the cluster's buffer, and that a
       spare within reach of one end of a long net joins the other end over
       the net's own wire.
     - plan, section "Release 1.4", from the slow corner's Liberty tables;
       ``make check-spares``
   * - D4
     - ``make spare-list`` failed on both levels: a spare flop's scan input
       came through an inverter (``rebuffer5347``), and 21 scan enables
       reached ``scan_en`` through a pair of inverters, which the list's
       tracing did not follow.
     - minor
     - The tracing follows buffers and inverters and asks for an even
       count of inversions.
     - ``make spare-list`` on builds p14e and t14e; ``make handoff`` in the
       release run
   * - D5
     - The routed-layout repair cleared decap within 5 um of each new cell,
       but the partition's SRAM antenna diodes start at the macro's edge,
       inside its halo, where no decap stands. None gave way, and the
       legalizer moved ``sram_antenna_9`` 116.1 um.
     - minor
     - Each diode starts on the row nearest its pin, inside the rows, so
       the decap around it gives way.
     - partition build p14e
   * - D6
     - Diodes went to the lower edge of every SRAM, so those of the mirrored
       lower SRAMs, whose pins face up, landed 238 to 256 um from their pin
       (release 1.3 too).
     - note
     - Mended with D5.
     - partition build p14e
   * - D7
     - The droop was given the whole margin from 1.20 V to the slow
       corner's 1.08 V, though the static drop takes part of it
       (1.20 - 0.036 - 0.12 = 1.044 V on the 3% budget), and the
       partition's 0.147 V bound passed the 0.12 V margin without a reason.
     - serious
     - The plan takes the measured static drop (0.24% of both levels, 3 mV)
       out of the margin and states the partition's shortfall: its rows
       hold 1.48 nF at most, where the bound asks 1.76 nF. The bound counts
       no charge from the grid within the cycle and none from the cells'
       and SRAMs' own capacitance. The shortfall stands as an open point.
     - decap figures of the release run; README, open points
   * - D8
     - The top placed 1,200 pF, but its routed-layout repair removed 2,625
       decap cells, leaving 1,115.6 pF (0.129 V), and nothing reported the
       final figure.
     - minor
     - The top places 1,300 pF, a tenth over its need, and the final
       reports of both levels give the decap count and capacitance.
     - ``REPORT ... decap`` lines of builds p14e and t14e and of the release
       run
   * - D9
     - Decap placed by the grid's static drop went mostly to the south band:
       the north band, with 14.8% of the top's cells, got 65.6 of 1,115.6 pF,
       a local droop of 0.32 V on the plan's charge model.
     - minor
     - ``flow/scripts/decap.tcl`` gives every gap of the rows the same share
       of decap, so each band gets its part by its free area.
     - top build t14e
   * - D10
     - A spare flop re-clocked to ``reg_clk`` would stay in a ``clk`` chain
       with no lockup latch, and the leaf it joins may already drive eight
       sinks.
     - minor
     - The integration notes have such a flop leave its chain, its
       neighbours joined past it, and its clock pin join a ``reg_clk`` leaf
       that drives fewer than eight sinks.
     - ``doc/integration.rst``, section "Spare cells"
   * - D11
     - Figures of the plan were placeholders or off (the top's clusters, its
       spare flops), and 2.8 fF/um2 holds for ``sg13g2_decap_8`` alone
       (``sg13g2_decap_4``: 2.47).
     - note
     - The plan gives the release run's figures and both cells' densities.
     - release run of 1.4

