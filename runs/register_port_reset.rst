Register port at a core reset
=============================

In release 1.4 the request reset (``u_regs.u_request_reset``, which either
reset pin asserts at once and ``reg_clk`` releases) was also a term of the
port's start and done conditions. Its assertion reaches that logic at any
phase of ``reg_clk``, so at the edge where a waiting access is acknowledged
the two bits of ``port_state`` and ``cfg_ack`` could each take the old or the
new value: the port could hang in ACK with ``cfg_ack`` low, sit in IDLE with
``cfg_ack`` high, or repeat an acknowledged access. The same term gated the
clocks of the held address and write data and of ``cfg_rdata``, which a
reset near an edge could cut to a runt. The synchronized core reset was
also an enable term of 88 clock gates of the core domain (85 in ``u_regs``,
one in ``u_cf`` and two in ``u_seq``), there so that a two-state simulation
that starts in reset loads the gated registers.

Finding it
----------

The sign-off crossing check cannot see this. Its reset entry follows each
reset pin to the synchronizer stages and no further. On release 1.4's
layouts (rebuilt at 81b58fa), with the entry narrowed to the three
synchronizers by ``to``, it passed before the mend as after it; with one
synchronizer left out of ``to`` it failed, so the entry is checked as
written::

    PASS  crossings    6 of 6 items passed, 12 s
    fail unlisted/func: 4 crossings with no [[crossing]] entry: reg_rst_n (asynchronous)
        to u_regs.u_request_reset.stage[1] (reg_clk), ...

``make check-reset-data`` (commit d6881a4) traces each synchronizer's output
through the final netlist. On release 1.4's top it failed, and it passed on
the partition::

    u_regs.u_request_reset.stage[1]: 1 flops reset, 1 data pins of those, 1 scan data pins, 5 other endpoints
      DATA u_regs.port_state[0]$_DFFE_PP0P_/D
      DATA u_regs.port_state[1]$_DFFE_PP0P_/D
      DATA u_regs.u_held_gate.u_cell/GATE
      DATA u_regs.u_rdata_gate.u_cell/GATE
    u_reset_sync.stage[1]: 1624 flops reset, 0 data pins of those, 1 scan data pins, 92 other endpoints
      DATA u_cf.u_result_gate.u_cell/GATE
      DATA u_regs.u_pitch_gate.u_cell/GATE
      ...
      DATA u_seq.u_beat_gate.u_cell/GATE
      DATA u_seq.u_return_gate.u_cell/GATE
    reset_data: FAIL (92 endpoints take a reset's assertion as data, 4 allowed endpoints match nothing)

Fix
---

Commit 0e0225a, with the formal invariants in d738ac6:

- The port state is ``{cfg_ack, port_busy}`` in Gray order, so wait to
  acknowledge changes ``cfg_ack`` alone, and only ``cfg_ack`` takes the
  request reset as data. The held and ``cfg_rdata`` gates take no core
  reset.
- Each gate that opens in reset takes ``reset_load``, a flop without reset
  that samples the synchronized core reset (one in ``u_regs``, ``u_seq`` and
  ``u_cf``), and its registers load their reset values in the cycle that
  ``reset_load`` lags the release.
- The held registers' gate stays closed while the register port reset
  holds.

Two intermediate versions failed. Without any reset term in the gates, the
locked testbench failed 10 of its 12 top runs in two states (``regs``:
"reset value (read 000c): expected 000004cd, actual 00000000"), since the
synchronized reset starts low there and shows no edge; the four-state runs
passed. Without the register port reset on the held gate, a probe
simulation of a 1 ns ``reg_rst_n`` pulse showed the held address reloaded
from the pins 2.75 ns before the core performed the withdrawn access, which
in silicon could give a torn access. ``make formal`` then failed three
induction tasks, since the sequencer's free ``reset_load`` cleared its
return count in unreachable states; the invariants hold it to the reset
state (d738ac6).

Runs
----

The locked testbench passed all 28 runs, two-state and four-state, and
``make sim-planted`` and ``make formal`` passed. The partition's RTL is
unchanged, and its rebuilt layout and timing views equal those built at
81b58fa byte for byte. The top was laid out
anew from the new netlist (run t141, 14,111 synthesized cells against
14,007). ``make signoff`` on that build (run so141) signed off the
partition with the release bars. The top passed every check but
``record``, whose excepted endpoints fell from 9,840 to 9,664 because the
reset pins no longer reach the 88 gate enables; the top was recorded again
with ``--record``. Every own check passed, ``make check-reset-data`` among
them::

    u_reset_sync.stage[1]: 1624 flops reset, 0 data pins of those, 1 scan data pins, 7 other endpoints
      allowed u_cf.reset_load$_DFF_P_/D
      allowed u_part0/rst_n (and u_part1 to u_part3)
      allowed u_regs.reset_load$_DFF_P_/D
      allowed u_seq.reset_load$_DFF_P_/D
    u_regs.u_request_reset.stage[1]: 1 flops reset, 0 data pins of those, 1 scan data pins, 1 other endpoints
      allowed u_regs.cfg_ack$_DFFE_PP0P_/D
    u_regs.u_port_reset.stage[1]: 4 flops reset, 0 data pins of those, 1 scan data pins, 1 other endpoints
      allowed u_regs.u_held_gate.u_cell/GATE
    reset_data: PASS (every synchronized reset reaches reset pins and the allowed endpoints alone)

.. list-table::
   :header-rows: 1

   * - ``sos_top``
     - release 1.4 (7cc4aa9)
     - so141 (0e0225a)
   * - setup, slow corner, sign-off and flat (ns)
     - +0.073, +0.074
     - +0.125, +0.125
   * - hold, fast corner, sign-off and flat (ns)
     - +0.094, +0.074
     - +0.071, +0.071
   * - clock insertion and skew, flat, slow corner (ns)
     - 3.104, 0.507
     - 3.120, 0.527
   * - placed cells, of them spares (clusters)
     - 22,402, 560 (35)
     - 22,175, 592 (37)
   * - hold cells
     - 1,170
     - 1,004
   * - power, typical corner, block (mW)
     - 147.15
     - 147.04
   * - IR drop
     - 0.141%
     - 0.116%
   * - scan flops in 24 chains
     - 17,398
     - 17,404
   * - excepted endpoints
     - 9,840
     - 9,664

The mutants check drew a new survivor in the top, 29, the lost reset of
``u_regs.g_scale[9].value``: the register still takes its reset value
through ``reset_load`` at the second edge of a core reset, so it differs
only while the reset holds, when nothing reads it. ``make formal`` proves it
redundant (task ``regs_scale_reset``, ``runs/mutants.rst``), and the sign-off
command, which does not read the proofs, still lists it.

Not checked
-----------

- The crossing check cannot judge a synchronizer's output used as data, so
  ``signoff/pending`` holds a 'tool:' row for it, and ``make
  check-reset-data`` stands in. That check traces logic, not time: it does
  not show that ``cfg_ack`` resolves within a cycle, nor that a reset flop's
  own asynchronous output (``core_state`` and ``request_seen`` falling in
  either order at a core reset) cannot open ``u_read_gate`` near the edge
  at which ``cfg_ack`` rises. In the layout the core reset reaches
  ``read_hold`` through its tree some nanoseconds after it reaches
  ``cfg_ack``, but no check bounds that.
- The register port reset's own assertion still races the held gate and
  the port state, both of which it reaches.
- Reset pulses shorter than two ``reg_clk`` cycles were not simulated in
  the testbench. A probe simulation of ``reg_rst_n`` pulses of 2 to 15 ns
  during score-map reads found reads acknowledged with the previous word
  (190 of 2,560 at 2 ns, 5 at 15 ns, none from 16 ns). The interface now
  requires the reset to last two ``reg_clk`` cycles (``reset_length.rst``).
