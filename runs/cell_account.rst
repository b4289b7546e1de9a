Placed cells by kind
====================

The requirements estimate about 84,000 placed cells: about 18,000 in each
partition and 12,000 in the top. The signed-off layout of 2c14e4a placed
116,335, and synthesis gave 18,516 a partition and 14,965 in the top, so the
estimate was already passed by 7% at synthesis. ``make cell-account``
(``scripts/cell_account.tcl``) sorts every placed cell of the final databases
by the step that made it: a cell that keeps its name from the synthesized
netlist is synthesized logic, however repair resized it, tie cells and
diodes go by their master, and every other cell by the name that the step
which added it gives (``rebuffer``, ``load_slew``, ``hold``, ``clkbuf`` and so
on). A cell of no known kind fails the count, as four SRAM clock cells and 30
trunk buffers did on its first run, before their names were added. Fillers
are left out.

The table is of commit 13a123a, whose layouts the whole sign-off run clean-4
rebuilt (the partition equals that of 2c14e4a).

.. list-table::
   :header-rows: 1

   * - kind
     - ``sos_part``
     - area (um2)
     - ``sos_top``
     - area (um2)
   * - synthesized logic, flops and clock gates
     - 17,860
     - 334,503
     - 14,463
     - 402,256
   * - gates remapped by timing repair
     - 250
     - 2,428
     - 109
     - 1,052
   * - repair buffers: slew, capacitance, fanout, wire length
     - 1,208
     - 10,262
     - 2,365
     - 18,494
   * - repair buffers: timing
     - 1,004
     - 6,800
     - 2,077
     - 13,399
   * - port buffers
     - 253
     - 1,858
     - 386
     - 3,384
   * - clock tree
     - 646
     - 8,974
     - 1,124
     - 34,120
   * - hold cells
     - 611
     - 7,136
     - 1,437
     - 16,941
   * - antenna diodes
     - 174
     - 947
     - 175
     - 953
   * - tie cells
     - 1,260
     - 9,145
     - 924
     - 6,706
   * - placed cells
     - 23,266
     - 382,053
     - 23,060
     - 497,305

The block places 4 x 23,266 + 23,060 = 116,124 cells.

The large groups
----------------

Synthesized logic is 77% of a partition's cells and 63% of the top's. It is
the synthesized netlist less its 495 (490) buffers, which the flow takes out
ahead of placement, and less the gates that timing repair rebuilt (the
remapped gates stand in for them). Every flop is a scan flop with an
asynchronous reset pin, so the logic count already holds the scan muxes.

Tie cells: every flop of the kit has a reset pin, so each of the 2,864 flops
of a partition without a functional reset has its ``RESET_B`` tied high
(3,256 in the top), and each SRAM has its 64 ``A_BM``, 64 ``A_BIST_DIN``, 64
``A_BIST_BM`` and its other BIST inputs tied. The tie cells are shared: 1,260
cells tie 3,700 pins in a partition.

Repair buffers keep every net within the cells' fanout limit of 8 and the
load limit of 0.3 pF, and mend the paths that placement left slow. In the
top the 256-bit load bus runs from the west edge to four partitions, and the
153 nets of the command bus, the upper row sums, reset and scan cross the
2,100 um central channel, which alone holds 514 repeaters.

Hold cells: in the partition 169 stand at SRAM data inputs, 146 at flops and
234 in chains behind them, since an SRAM input needs up to 0.41 ns of hold at
the fast corner. In the top, 128 stand at the score maps' data inputs, 415
in chains, and 879 at flops: 493 in the row ports, which take the
partitions' sums and send the load slices, 313 in the sequencer and 65 in the
register file, whose scan inputs and register copies come from other parts
of the band.

Clock tree: the top's tree holds the trunk up the central channel and the
band trees of about 4,800 flops and two score maps, with 16x buffers on the long
nets, so it is 7% of the top's cell area.

Antenna diodes: in the partition one stands beside each of its 172 input pins
(``flow/scripts/part_antennas.tcl``), so that a long wire of the top can end
on any input without a diode of its own. The top's 476 diodes beside every
gate that a partition drives no longer served once the partition's abstract
was seen to carry its pins' antenna data, and commit 49c4c95 removed them
(``runs/antenna.rst``). The router's own repair placed 175.

Nothing else was found without a purpose. The planned size in
``doc/plan.rst`` ("Size") is corrected to these figures. ``LANES`` stays at 2,
the count for which the estimate was made, since one lane would halve the
throughput and miss the region rate of 68,000 cycles.
