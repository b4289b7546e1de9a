Register port reset: least length
=================================

The interface specification, section "Resets", requires ``reg_rst_n`` to be
held low for at least two ``reg_clk`` cycles (40 ns). This record gives the
count behind the figure, the delays of release 1.4.1's top that it leaves room
for, a probe simulation and the pulses that the testbench applies. The runs
were made on 2026-12-22 at commit a6a303c, whose design files, layout and
views are release 1.4.1's (24055d7).

Failure below the limit
-----------------------

In ``rtl/sos_regs.sv`` the register port reset clears the request level at
once, but the core finishes a score-map read that it has already taken
(state ``CORE_MAP`` does not look at the request) and then raises
``done_level`` for one ``clk`` cycle. The done synchronizer is held in reset
with the port. If the port leaves reset while that level is high, or before
it rises, a request raised in the first ``reg_clk`` cycle after the reset
starts (``port_start``) at the edge at which the synchronizer samples the old
level, ``done_taken`` acknowledges it, and ``cfg_rdata`` loads the
interrupted read's word.

Count
-----

From the RTL (``sos_regs``, ``sos_combine``, ``sos_cf``), with ``Tc`` the
``clk`` period, ``Tr`` = 20 ns and ``A`` the time at which the reset's
assertion reaches ``u_request_sync``:

- The core samples the request level at the last ``clk`` edge at or before
  ``A``, sees it two edges later through ``u_request_sync`` and performs the
  read at that edge: at most ``A + 2 Tc``.
- A score-map read raises ``map_request``. The map port grants it when no
  update and no divider read is due; updates come at least eight cycles
  apart (their read, then their write three cycles later), and the divider
  asks at most once in six cycles, so the grant waits at most two cycles.
  The read data returns through ``issued_reg``, ``reg_done`` and
  ``reg_valid``, ``CORE_MAP`` raises ``done_level`` on the fourth edge after
  the grant, and ``CORE_DONE`` drops it on the next, since the request level
  is already low. ``done_level`` falls at most ``2 + 5 = 7`` cycles after the
  read is performed, so by ``A + 9 Tc``.
- ``u_port_reset`` releases the port on the second ``reg_clk`` edge after
  ``reg_rst_n`` rises, and the done synchronizer first samples on the third,
  at least ``2 Tr`` after the rise.

The port is safe when ``L + 2 Tr > 9 Tc + X``, where ``X`` holds the delays
that the count leaves out. Static timing of the routed top (6_final netlist
and parasitics, the flow's constraints with propagated clocks, preset and
clear arcs enabled):

.. list-table::
   :header-rows: 1

   * - delay
     - slow corner (ns)
     - fast corner (ns)
   * - ``reg_rst_n`` falling to ``request_level`` at ``u_request_sync``'s
       first stage (through ``u_request_reset`` and the ``test_mode`` mux)
     - 2.086
     - 0.881
   * - ``reg_rst_n`` rising to ``u_port_reset`` stage 0 (subtracted)
     - 1.119
     - 0.483
   * - ``done_level`` clock to output and wire to ``u_done_sync``'s first stage
     - 0.413
     - 0.167
   * - set-up of that stage
     - 0.371
     - 0.139
   * - recovery of ``u_port_reset`` stage 0 (subtracted)
     - 0.208
     - 0.079
   * - ``X``
     - 1.543
     - 0.625

The ``clk`` tree reaches ``u_request_sync``, ``done_level`` and
``core_state`` within 2 ps of each other, and the ``reg_clk`` tree reaches
``u_port_reset`` and ``u_done_sync`` within 2 ps, so skew adds nothing.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - ``9 Tc - 2 Tr``
     - least safe length with ``X`` at the slow corner
     - left at 40 ns
   * - 8.0 ns
     - 32.0 ns
     - 33.5 ns
     - 6.5 ns
   * - 8.5 ns
     - 36.5 ns
     - 38.0 ns
     - 2.0 ns

Two ``reg_clk`` cycles therefore hold at both clock grades on release 1.4.1's
top. Release 1.2.1's top, the 117.6 MHz grade's own layout, was not timed for
``X``.

Probe simulation
----------------

A zero-delay simulation of ``sos_regs`` alone (the simulator in four states),
with a model of the combine's map port that grants a register read after 0, 1
or 2 blocked cycles and returns it three cycles after the grant. Each trial
resets both domains, restarts ``clk`` at a set phase to ``reg_clk``, reads
``DEN_MAP`` at 0x25C0, drops ``cfg_req`` with ``reg_rst_n`` at a set time
after the request's first edge, and reads ``NUM_MAP`` at 0x15A4 in the first
``reg_clk`` cycle after the rise. A trial fails when the second read is
acknowledged with any word but its own or not at all. Phases in 0.5 ns steps
over a ``clk`` cycle (16 at 8.0 ns, 17 at 8.5 ns), reset times in 0.5 ns steps
over two ``clk`` cycles (33 and 35), pulses of 0.5 to 60 ns in 0.5 ns steps:
528 and 595 trials for each pulse and grant wait. The probe's sources are not
in the repository.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - grant wait
     - longest failing pulse
     - failures at 2 / 10 / 20 / 30 / 35 / 38 / 40 / 45 ns
   * - 8.0 ns
     - 0
     - 15.0 ns
     - 164 / 60 / 0 / 0 / 0 / 0 / 0 / 0
   * - 8.0 ns
     - 1
     - 19.0 ns
     - 228 / 124 / 0 / 0 / 0 / 0 / 0 / 0
   * - 8.0 ns
     - 2
     - 15.0 ns
     - 164 / 60 / 0 / 0 / 0 / 0 / 0 / 0
   * - 8.5 ns
     - 0
     - 18.5 ns
     - 408 / 168 / 0 / 0 / 0 / 0 / 0 / 0
   * - 8.5 ns
     - 1
     - 19.0 ns
     - 34 / 19 / 0 / 0 / 0 / 0 / 0 / 0
   * - 8.5 ns
     - 2
     - 35.5 ns
     - 408 / 318 / 225 / 75 / 3 / 0 / 0 / 0

No trial went without an acknowledge. At 8.5 ns with the longest grant wait
the failures reach 35.5 ns, within the count's 36.5 ns. At 8.0 ns five
``clk`` cycles last two ``reg_clk`` cycles, and with no delays the request
level is always sampled within one ``clk`` cycle of its edge, so the
interrupted read's last cycle never meets the third ``reg_clk`` edge after a
release longer than 20 ns; with the layout's clock-to-output delays it can,
and the count's bound holds.

Testbench pulses
----------------

A monitor bound into ``sos_tb`` (in a copy of the build, not in the
repository) measured every low pulse of both resets in the top's runs, with
the testbench unchanged and every run ending in BENCH PASS:

.. list-table::
   :header-rows: 1

   * - run
     - ``reg_rst_n`` low (ns), ``clk`` at 8.0 / 8.5 ns
     - ``rst_n`` low (ns), ``clk`` at 8.0 / 8.5 ns
   * - ``reg_reset``
     - 28 pulses, 37.00 to 86.47 / 91.47; two of 37.00 (a ``LINE_STEP``
       write and a ``ROW_STEP`` read), the rest 41.00 or more
     - 79.37 / 84.37 (power-up)
   * - ``core_reset``
     - 86.47 / 91.47 (power-up)
     - 11 pulses, 79.37 to 239.70 / 84.37 to 255.20
   * - ``core_reset_ack``
     - 86.47 / 91.47 (power-up)
     - 218 pulses, 8.70 to 239.70 / 9.20 to 255.20
   * - ``regs`` and ``workload``
     - 86.47 / 91.47 (power-up)
     - 79.37 / 84.37 (power-up)
   * - the seven other top runs, at 8.0 ns only
     - 86.47 (power-up)
     - 79.37 (power-up)

The two 37 ns pulses are shorter than the limit; they meet register accesses,
not score-map reads, and those runs pass.

Not checked
-----------

- ``X`` on release 1.2.1's top, and on any layout but release 1.4.1's top.
- Several register port resets in a row, each shorter than the limit.
- A synchronizer stage that resolves late from metastability beyond the
  set-up and recovery windows counted above.
