Partition routing and ECO
=========================

The partition was routed with ``make part-route`` and finished with ``make
part-final`` (six threads). Global routing uses Metal2 to Metal5, the boundary
diodes are placed before it, and the router cures antenna violations itself.
The final report stage first runs the hold ECO on the routed and filled
database. Slack below is from the project's stage report on extracted wires,
with the slow corner's capacitance 12% over the rules' nominal value and the
fast corner's 12% under it.

First route
-----------

With the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5, global routing ended over capacity in the centre corridor,
where the load bus climbs past the lower SRAMs to its registers::

    [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
    violation type: Vertical congestion
        srcs: ... net:ld_data[31] net:ld_data[34] net:ld_data[35] net:ld_data[42] ...
        comment: capacity:17 usage:18 congestion:1
        bbox = (885.6000, 201.6000) - (892.8000, 208.8000) on Layer -

Detailed routing still closed (143 violations after the first pass, none
after the fifth), and 83 nets with antenna violations were bridged by the
router. Timing on the extracted wires left little hold at the SRAM data
inputs, and every SRAM read data pin stood over its Liberty load limit::

    u_lane0.u_bank.u_ram_hi.u_macro/A_DIN[2] (RM_IHPSG13_1P_512x64_c2_bm_bist)    1.77    1.78    0.01 (MET)
    REPORT 6_final slow slew 0 capacitance 256 fanout 0

The limit is 6.4e-14 in a library whose unit is the picofarad, a slip for
64 fF. The SDCs now set the standard cells' 0.3 pF as a design limit, which
sign-off holds the listed read data pins to, and the stage report shows
their load against 64 fF (9.3 to 10.9 fF measured).

Layer adjustments
-----------------

Global routing alone was tried on the tree's database with other adjustments
(Metal3 at 0.5 and Metal5 at 0.15 throughout).

.. list-table::
   :header-rows: 1

   * - Metal2
     - Metal4
     - edges over, without diodes
     - edges over, with diodes
   * - 0.65
     - 0.15
     - 61
     -
   * - 0.60
     - 0.15
     - 4
     -
   * - 0.65
     - 0.10
     - 1
     -
   * - 0.60
     - 0.10
     - 0
     - 4
   * - 0.55
     - 0.10
     - 0
     - 0

Metal2 at 0.55 and Metal4 at 0.1 route with no overflow before and after
the repairs at global routing. Detailed routing takes 4 s either way.

Hold ECO
--------

The flow repairs hold with a margin of 0.1 ns on placement and global-route
estimates, and the routed wires took most of it back (fast corner 0.023 ns
before the ECO). The ECO extracts the routed database at both corners,
repairs hold to 0.05 ns, legalizes, takes the wires off every net whose cells
were added, moved or resized, and routes those again::

    [INFO FLW-0060] before the ECO, slow corner: setup 0.571 ns, hold 0.130 ns, 0 hold ends
    [INFO FLW-0060] before the ECO, fast corner: setup 2.707 ns, hold 0.023 ns, 0 hold ends
    [INFO RSZ-0032] Inserted 49 hold buffers.
    [INFO FLW-0062] 1127 nets are routed again
    [INFO FLW-0060] after the ECO, slow corner: setup 0.569 ns, hold 0.266 ns, 0 hold ends
    [INFO FLW-0060] after the ECO, fast corner: setup 2.708 ns, hold 0.095 ns, 0 hold ends

The incremental route left no violation, and its 19 antenna violations were
bridged again.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks)
     - router violations
     - antenna violations
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
   * - first route
     - 10
     - 0
     - 0
     - +0.501
     - +0.005
   * - adjusted layers, ECO
     - 0
     - 0
     - 0
     - +0.569
     - +0.095

The first route's slack is that of the ECO's own extraction before any
repair. Sign-off later measured +0.572 ns of setup and +0.088 ns of hold on
the second. The routed cell area is 382,053 um2 and the utilization 54.0%.
