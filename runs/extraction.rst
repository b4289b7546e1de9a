Via resistance in the flow's extraction
=======================================

The hand-off's first model check (``runs/timing_models.rst``, commit 46b0451)
found the block's and the partition's timing models up to 81 ps optimistic in
hold against the layout on sign-off parasitics. The cause is the platform's
RC settings, which the flow sources in every session: they give each via cut
2 ohms (``set_layer_rc -via Via1 -resistance 2.0E-3``), a tenth of the 20 ohms
that the technology LEF states and that the sign-off command's extraction
puts back before it extracts. The layout tool's extraction takes the cut
resistance from the database, so every SPEF that the flow wrote, the
partition's timing views among them, counted a tenth of the via resistance.
The clock insertion that the views carry was therefore 40 to 80 ps short.

Trial in the flow
-----------------

Restoring the LEF's cut resistances ahead of every extraction of the flow
(the partition's views and ECO, the top's ECO and the hand-off) was tried on
commit 49c4c95 in a clone of its own (run cut-1):

.. list-table::
   :header-rows: 1

   * - figure (flow reports)
     - 49c4c95
     - cut resistance restored
   * - partition setup, hold
     - +0.569, +0.097 ns
     - +0.569, +0.088 ns
   * - partition clock insertion in the slow view
     - 0.686 to 1.199 ns
     - 0.717 to 1.252 ns
   * - top setup, hold
     - +0.167, +0.105 ns
     - +0.095 to +0.192, +0.111 to +0.113 ns
   * - flat skew, slow corner
     - 0.522 ns
     - 0.657 to 0.661 ns
   * - loads over 0.3 pF after the top's ECO
     - one clock net
     - two or three ECO buffers and two clock nets

The top's ECO, now seeing the slower wires, added more buffers, and its
reroutes around the south band's edge under the partitions detoured by up to
eight times the pins' distance. Three and four ECO rounds and a routing
capacity in the ECO equal to the global route's left the same misses. The
flat skew came within 40 ps of its 0.7 ns limit.

Decision
--------

The flow keeps the platform's settings, so its layouts stay those that
sign-off judged: every sign-off timing, clock and flat figure comes from the
sign-off command's own extraction, with the LEF's cut resistance. The
hand-off now writes its SPEF and both levels' timing models from that
extraction (commit 990ce15), so the models and the layout agree within the
check's tolerance.

Two things remain on the flow's own parasitics and are weaker for it. The
partition's views, which the top's flow balances its tree against and the
top's sign-off run times the partitions with, carry 40 to 80 ps less clock
insertion than the partitions have; the flat timing and clock checks, which
read both levels' netlists on sign-off parasitics, are what hold the block
to its limits. And the ECOs repair against wires that are faster than
sign-off's, so a repaired path can come out slower at sign-off than the
flow reported.
