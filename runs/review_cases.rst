Review cases R18 and R19
========================

Two cases from a second reading of the plan were worked through on the RTL
and the reference model and fixed. Both fixes are in
``doc/design_review.rst``.

Acknowledged access across a core reset (R18)
---------------------------------------------

The bench run ``core_reset_ack`` (commit 318cbf6) completes an access, holds
``cfg_req`` high and pulses ``rst_n`` for 2 to 30 core cycles at several
phases of ``reg_clk``. On the design of ec78e20 it failed at once, in both
simulators::

    BENCH FAIL core_reset_ack at 493.300 ns (read of LINE_STEP acknowledged, core reset of 2 cycles 0.37 ns later, cfg_req low on reg_clk fall 1): cfg_ack fell while cfg_req was high
    BENCH FAIL core_reset_ack at 2353.300 ns (read of LINE_STEP acknowledged, core reset of 2 cycles 10.37 ns later, cfg_req low on reg_clk fall 3): cfg_ack rose twice for one request

With the run's stop after five errors taken out, a scratch copy gave 285
errors, among them 18 reads raised after the acknowledged write that returned
the repeated write's data (``expected 534f5301, actual 00000014``). The core
reset cleared the whole port side of ``u_regs``, so ``cfg_ack`` fell under a
high ``cfg_req`` and the port performed the access again once the reset
ended.

Commit 5966917 resets the port state and ``cfg_ack`` by ``reg_rst_n`` alone.
The core reset, synchronized into ``reg_clk``, clears only the request level,
which a request still waiting for its acknowledge raises again after the
reset. The run then passed its 48 held-access, 90 next-request and 76
unacknowledged cases, and every other bench run passed too (13 of 13 in two
states, and in four states with commit dde1e89).

Window base without rounding margin (R19)
-----------------------------------------

The model's check (commit 496b07e, ``make check-model``) draws 300
admissible regions with random geometry and speed tables and takes the bases
from real arithmetic, independently of the block's integer delay law.

.. list-table::
   :header-rows: 1

   * - bases
     - regions with a clamped delay
   * - floor of the least real delay, as a channel memory would compute the
       earlier rule
     - 286 of 300
   * - one sample below it (the rule of commit ec78e20)
     - 0 of 300
   * - one sample below it, with 0.6 samples of error either way
     - 0 of the 91 regions on the reset table

The block's delay lay below the real one by up to 0.319 samples with the
reset table (0.411 samples, 2.96 length units, over the random tables) and
above it by up to 0.104 (0.133, 0.97 length units). The check fails as it
must when the margin is taken out (286 regions clamp) or the span limit is
raised to 384 (3 regions clamp). Every case was generated again with the new
rule (commit 3d237b0). The off-centre case's transmitter moved from +13.2 to
+13.0 mm, since its span of 381.40 samples is no longer admissible. A scratch
copy of the workload case with bases at the floor of the least delay gave the
result ``02013799``, with the out-of-window flag, against ``00013799`` with
the new rule, both equal to the model.

Not done
--------

A write performed twice with the same value cannot be told from one, so the
bench shows that an unacknowledged write is performed once only through its
single acknowledge and the final value. The rule for the bases holds only
while no position wraps, which the plan states as a limit on ``PITCH``.
