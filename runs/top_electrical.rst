Electrical misses of the top's routed-layout repair
===================================================

Release 1.2 (a1bbd76) failed the sign-off ``electrical`` check of the top on
one net: ``load_slew10994`` (``sg13g2_buf_1``) drove 392.5 fF against the
300 fF limit, and its load ``max_cap10335`` saw a 2.519 ns slew against
2.507 ns, at every corner and in both modes (``release_1_2.rst``). Run
elec-1 built both levels from release 1.2's netlists in an empty build
folder, first as released and then with the mended repair of commit
e0ff7cd.

Cause
-----

Neither buffer exists before the final stage. Both were made by the repair on
the routed layout (``flow/scripts/top_eco.tcl``, run before the final report),
which ran at most two rounds. Its first round left eight nets routed
far round crowded patches, among them ``net10353`` from ``max_cap10489`` to
``max_cap10335`` with 2,219 um of wire over a 550 um span. The second round
found the slew miss at ``max_cap10335`` and put ``load_slew10994`` into that
net, 297 um from its load. The repair worked with the placement stage's 20%
capacitance and slew margins at both corners, on extracted wires for the
nets that stood, but a net that it makes has no extracted wire and is
planned on its estimate from the placement. The router, which took 1,770
nets of that round at once, then laid 2,351 um of wire for the new net,
off its global route and down to the die's south edge::

    MISS 6_final slow slew net net10827 pin max_cap10335/A 2.660 ns, limit 2.507 ns
    MISS 6_final slow slew net net10827 pin load_slew10994/X 2.609 ns, limit 2.507 ns
    MISS 6_final slow capacitance net net10827 pin load_slew10994/X 415.5 fF, limit 300.0 fF
    MISS 6_final fast capacitance net net10827 pin load_slew10994/X 327.3 fF, limit 300.0 fF

No round followed, and the result of the second was never judged. The
decision to run a second round subtracted 64 from the timer's counts for each
score map, and the flow's final report counted 129 capacitance misses at each
corner, 128 of them on the score maps' read data pins against their Liberty
limit of 6.4e-14 pF, so the real miss could not be told from them. Routed
again on its own, the same net took 335 um.

Fix
---

Each round of the repair now ends by routing again, on its own, every signal
net with more than twice its span plus 200 um of wire, and is judged on the
extracted wires at the limits themselves, with the read data pins held to
64 fF. A further round follows, up to ``ECO_ROUNDS`` (4), while a limit is
missed or slack is under the repair's margins (0.05 ns). The slack
condition keeps hold where release 1.2 had it. A first build that went on
only for negative slack stopped after one round, with hold at the fast
corner at +0.048 ns in the repair and +0.017 ns in the final report, under
sign-off's 0.05 ns bar. In elec-1 the first round left the same eight
detours, which were routed again, and the second round left none::

    [INFO FLW-0171] net10353: 2219 um of wire over a span of 550 um
    [INFO FLW-0171] net10404: 1754 um of wire over a span of 729 um
    [INFO FLW-0060] after round 2, slow corner: setup 0.057 ns, hold 0.274 ns, 0 hold ends
    [INFO FLW-0060] after round 2, fast corner: setup 2.629 ns, hold 0.092 ns, 0 hold ends

The final stage of both levels now has an electrical report
(``flow/scripts/electrical.tcl``, one corner a session on the final
extracted wires), and ``make part-final`` and ``make top-final`` stop on any
miss. It reads the flow's constraints, which carry the same drivers, loads
and 0.3 pF design limit as both sign-off modes and no case analysis. ``make
top-check-electrical-planted`` loads a result pin with 0.5 pF and puts six
``sg13g2_buf_16`` on a score map read data net, and each stops the check. It
needs the routed top, so it is not in CI.

Score map read data
-------------------

The score maps' 128 read data nets carry at most 6.5 fF at the slow corner
(5.9 fF at the fast) on the routed, extracted top, both before and after,
against the 64 fF that the SRAM Liberty means. No repeater was needed, and
the reason of the top's ``[[timing.macro_pin]]`` entry now gives this figure.
The partition's read data nets carry at most 9.0 fF.

Figures
-------

Before is release 1.2's final database, which the first build of elec-1
reproduced byte for byte. Loads and slews are at the slow corner on the
flow's extraction, whose slow corner is 12% over nominal. Setup, hold and
flat insertion are the flow's final reports.

.. list-table::
   :header-rows: 1

   * - figure
     - before (a1bbd76)
     - after (elec-1)
   * - electrical misses, slow corner
     - 2 slew, 1 capacitance
     - 0
   * - electrical misses, fast corner
     - 1 capacitance
     - 0
   * - largest load, read data pins apart
     - 415.5 fF (``load_slew10994/X``)
     - 263.5 fF (``net7574``)
   * - largest load and slew on the missed and rerouted nets
     - 415.5 fF, 2.660 ns (``net10827``)
     - 214.4 fF, 1.391 ns (``net10404``)
   * - score map read data, largest load
     - 6.5 fF
     - 6.5 fF
   * - repair rounds, nets routed again for detours
     - 2, none
     - 2, 8
   * - setup, slow corner
     - +0.034 ns
     - +0.057 ns
   * - hold, fast corner
     - +0.070 ns
     - +0.071 ns
   * - flat insertion and skew, slow corner
     - 2.991 ns, 0.432 ns
     - 2.993 ns, 0.433 ns
   * - placed cells, fillers and SRAMs apart
     - 21,300
     - 21,294
   * - cell area
     - 489,814 um2
     - 489,772 um2

The partition's database, LEF and Liberty views are byte for byte release
1.2's, and its electrical report passes at both corners.

Sign-off and what was not checked
---------------------------------

``signoff run signoff/sos_top.toml --only electrical -j 4`` on the elec-1
top passed every slew, capacitance and fanout item at the three corners in
both modes, and the port buffers. It still ended in SIGNOFF FAIL, since the
row ``sos_top:electrical`` in ``signoff/pending`` now has nothing under it::

    pass capacitance/func/slow_1p08V_125C | 0 pins over; worst rebuffer7574/Y 265.3 fF (at most 300)
    pass slew/func/slow_1p08V_125C | 0 pins over; worst u_den_map.u_macro/A_DIN[23] 0.265 ns (at most 0.5952)
    pass capacitance/func/typ_1p20V_25C | 0 pins over; worst u_num_map.u_macro/A_DOUT[34] 6.11 fF (at most 300)
    fail pending/* | nothing fails under the pending row sos_top:electrical: remove the row

The flow's report does not run the typical corner. No whole sign-off, hand-off,
flat timing, power or DRC run was made on the new top; the router's own check
after the repair found no violation, and the final report counts no antenna
violation.
