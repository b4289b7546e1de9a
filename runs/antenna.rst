Antenna data on the abstracts' pins
===================================

The records of the first sign-off runs said that the partition's abstract
carried no antenna areas, so that the top's router and the sign-off antenna
check counted no gate or diffusion inside a partition, and the top protected
every gate that a partition drives with a diode of its own (476 diodes). That
was wrong for the abstract writer in use: the partition abstract written at
d23c58b states gate area, diffusion area, partial metal and cut areas and the
maximum ratios on all 291 of its signal pins, and the block's own abstract on
468 of its 495. The other 27 are the inputs that the interface leaves unread
(``cfg_addr[1:0]``, ``cfg_wdata[31:18]``, ``desc_data[15:5]``), whose nets
reach no cell.

What each checker reads of a block's pin was found on a small design of two
blocks, one field changed at a time:

.. list-table::
   :header-rows: 1

   * - LEF field on a block pin
     - the layout tool's antenna check and router
     - OpenROAD's check, as sign-off runs it
   * - ``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``
     - read
     - read
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``, ``ANTENNAMAXAREACAR``
     - read
     - not read
   * - ``ANTENNAPARTIALMETALSIDEAREA``, ``ANTENNAMAXCUTCAR``
     - not read
     - not read

Checks
------

``flow/scripts/pin_antennas.tcl`` holds each written abstract to its routed
database: every signal pin must be a connected port, its gate and diffusion
areas must equal the sums over the cells on its net (from the cells' LEF), it
must state metal area, and no layer may state more metal or cut area than the
net's shapes add up to. The partial areas are the writer's own and are only
bounded from above. A pin whose net reaches no cell fails, unless it is an
input that the level's sign-off configuration allows to stay unread. The
partition's views fail when a pin fails (FLW-0152), and
``scripts/check_pin_antennas.tcl`` reads an abstract back in a fresh session
(``make part-check-antennas``). The planted abstract
``tests/cases/pin_antennas_bad.lef`` fails it with eight problems in four
pins (``make part-check-antennas-planted``, a CI step).

The check runs in the layout tool only. Its database calls return lists there
and stop with an error in OpenROAD, so it fails rather than passes elsewhere.

The top without the partition diodes
------------------------------------

On the routed top of d23c58b, read from its DEF with the partition abstract
in place, both antenna checks found nothing with the 476 diodes and nothing
with them and the abstract's data left out. With the diodes taken out, 24
nets broke the rule with the abstract's data (the layout tool's check) and
162 without it. Those 24 are partition outputs whose Metal3 at the gate
joins the partition's pin only through a higher metal, in a route made for
the diodes.

Commit 49c4c95 therefore routes the top without those diodes and lets the
router repair what the abstract's data shows. The router's repair placed 173
diodes where the rule needed them (48 before), and the flow's check after detailed routing reports no
violation (``Found 0 net violations``, ``Found 0 pin violations``).

The whole sign-off run clean-4 (commit 13a123a) then read the partition's
abstract with its pins' antenna data at the top and found no net over the
rule (``PASS antenna 1 of 1 items passed``, ``0 nets break an antenna
rule``). The stricter copy of the kit's antenna deck was not run again on
this layout.
