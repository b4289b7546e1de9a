Speed-mask ECO on the routed top
================================

Release 1.1 adds ``SPEED_MASK`` to the routed top of release 1.0 as a
functional ECO (``make top-eco``, ``flow/scripts/eco_mask.tcl``). The logic
that it adds is written against 1.0's registers and nets in
``eco/netlist_patch.sv``, whose ports ``eco/netlist_taps.txt`` ties to the
routed database. It is synthesized alone to 163 cells, among them 49
registers and two clock gates, and read into a copy of 1.0's final database
inside the final report of the flow variant ``eco``. Every other cell of the
top keeps its master and place. The runs below were made on 2026-12-20 from
16:31 to 17:08, the earlier ones on scripts that were not committed as
they stood; slack is the flow's own view at the slow corner unless the
row names sign-off.

Where the new cells stand
-------------------------

All 236 added cells lie in the south band, between x = 1,808 and 3,479 um
and below y = 356 um, next to the logic that they join. The read-data gates
stand at the core side's read data registers (x near 2,140 um), the address
decode beside the held address of the register port (x near 3,020 um), the
choice logic, the found flag and the choice copy at the coherence-factor
unit and the sequencer (x from 1,900 to 2,400 um), and the working copy on
the leaves of ``SCALE``'s working-copy clock. The picture
``sos_top_eco_placed.png`` (``make top-eco-picture``) shows x = 1,750 to
3,500 um and y = 0 to 400 um of the ECO'd top with the added cells in green;
the large macro is the denominator score map.

.. image:: sos_top_eco_placed.png
   :width: 700

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells added
     - moved
     - setup (ns)
     - hold, fast (ns)
     - cause and next step
   * - eco-1
     - before 56a98ff
     - 399
     - 6
     - -0.271
     - +0.105
     - a two-input multiplexer after 1.0's read data, whose paths had 0.38 ns
       to spare, and inverter pairs that repair added around it; repair moved
       six cells of the top
   * - eco-4
     - before 56a98ff
     - 1,640
     - 0
     - +0.186
     - +0.096
     - repair free on every net of the top rebuilt paths that met already;
       only nets of paths short of the margin stay free from here
   * - eco-8
     - before 56a98ff
     - 327
     - 0
     - +0.162
     - +0.102
     - the held address-to-read data paths (``set_max_delay`` 8.5 ns across
       the register port) miss by up to 0.68 ns after the patch; one gate
       a bit on its fastest input, placed at the register
   * - eco-10
     - before 56a98ff
     - 256
     - 0
     - +0.138
     - +0.073
     - the scan shift check found chain 17 unknown: the new scan registers
       had no scan enable
   * - eco-12
     - 56a98ff, tie nets renamed
     - 268
     - 0
     - +0.100
     - +0.074
     - sign-off's equivalence: ``u_cf.best_cf[15]`` alone differs, since its
       next state folds the comparison's last stage; patched on its own pin
   * - eco-13
     - 17e97bb, tie nets renamed
     - 258
     - 0
     - +0.160
     - +0.059
     - sign-off: hold misses by 0.074 ns at the slow corner from the working
       to the choice copy, whose clock gate drove two leaf buffers 75 fF away
       and came 0.7 ns late; power could not match parasitics to new
       instance names, which the database keeps with escaped brackets
   * - eco-14
     - 9e1fef5
     - 236
     - 0
     - +0.096 (sign-off +0.039)
     - +0.105 (sign-off +0.078)
     - clock gates stand among their registers and move, on the routed
       wires, to the net that brings their registers to the reference
       arrival; sign-off's logic, timing and layout groups pass

For eco-14 the sign-off command (``--only logic,timing,layout`` and
``--only gatesim``) passed equivalence with the resynthesized patched RTL,
the RTL check, structure, crossings, the frozen check, placement, routing,
antenna, parasitics, every slack and clock check and gate simulation; its
power and drop checks need the partition's sign-off report, which that build
did not have. Its frozen figures were 236 cells added, none removed, resized
or moved, and 666 nets routed again. The clock check through the partitions
gave an insertion of 3.002 ns and a skew of 0.558 ns at the slow corner, and
flat timing +0.039 ns setup and +0.078 ns hold, on that run's parasitics and
release 1.0's partition run. The release run repeats all of these
(``release_1_1.rst``).
