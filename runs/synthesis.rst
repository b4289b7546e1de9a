First synthesis
===============

Both levels were synthesized from the first complete RTL (commit 186fcf4)
with ``make synth SYNTH_THREADS=4``, at the slow corner (1.08 V, 125 C) under
each level's ``func`` constraints. ``sos_top`` was built with ``sos_part`` as a
black box, so its counts are the top's own cells. Each run took about five
seconds. The tools and settings are described in ``tools/README.rst``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - standard cells
     - without buffers
     - registers
     - cell area (um2)
     - without buffers (um2)
     - macro area (um2)
   * - ``sos_part``
     - 18,000
     - 20,411
     - 19,939
     - 3,526
     - 333,682
     - 329,356
     - 600,410 (4 SRAMs)
   * - ``sos_top``
     - 12,000
     - 16,021
     - 15,361
     - 4,931
     - 346,769
     - 340,830
     - 300,205 (2 SRAMs)

Buffers are the synthesis buffers and the tie-off fan-out of the SRAM
wrappers. By its own estimate of the layout, synthesis meets 8.5 ns at both
levels, with 0.21 ns (``sos_part``) and 0.20 ns (``sos_top``) to spare. Timed
with ideal clocks, fan-out wires and no repair, the netlists are slower:

.. list-table::
   :header-rows: 1

   * - level
     - worst slack (ns)
     - total (ns)
     - worst path
   * - ``sos_part``
     - -0.99
     - -64.2
     - ``u_lane0.u_isqrt.state_q[5][8]`` to ``u_lane0.u_isqrt.state_q[6][34]``
   * - ``sos_top``
     - -0.86
     - -14.2
     - ``u_row_hi.east_q0_q[0]`` to ``u_row_hi.east_q[33]``

The tool's own lines are kept in ``tools/logs/first_synthesis.txt``.

A run with every module kept gives the top's cells by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``u_regs``
     - 4,191
     - 99,383
   * - ``u_combine``
     - 3,411
     - 62,998
   * - ``u_seq``
     - 2,061
     - 44,961
   * - ``u_row_lo``, ``u_row_hi``
     - 1,622 each
     - 46,118 each
   * - ``u_cf``
     - 1,547
     - 22,320
   * - ``u_txgeo``
     - 1,354
     - 20,605

Floorplan and lane count
------------------------

Scan replaces every register with ``sg13g2_sdfrbpq_1``, 14.5 um2 larger than
the ``sg13g2_dfrbpq_1`` that synthesis chose, which adds 51,200 um2 to a
partition and 71,600 um2 to the top. A partition then holds about 384,900 um2
of cells and 600,410 um2 of SRAM, so 53% utilization needs a core of about
1.86 mm2 before placement buffers, or about 1.89 mm2 with 5% of them. The
plan's first estimate of 1.8 mm2 is 3 to 5% small.

The partition is 13% above its planned 18,000 cells, and the top 34% above its
12,000. Both stay far below the ceilings of the limits (36,000 and 24,000) and
the size check's 1.5 times those. Each lane holds about 10,000 cells and
160,000 um2 (its own logic, its square root and its bank select), so the
lanes hold nearly all of the partition's cells. One lane would save about a fifth of
the partition's area, since the four SRAMs stay, and would halve the
throughput to 133,120 cycles a region against the 68,000 of the
specification. ``LANES`` therefore stays at 2.

Later RTL
---------

The lane now squares and sums in one stage each, and the top's score-map
adders and divider stop at 52 bits. Synthesized again at commit a34c90d with
the same command, both levels shrink:

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - standard cells
     - without buffers
     - registers
     - cell area (um2)
     - without buffers (um2)
   * - ``sos_part``
     - 186fcf4
     - 20,411
     - 19,939
     - 3,526
     - 333,682
     - 329,356
   * - ``sos_part``
     - a34c90d
     - 18,557
     - 18,080
     - 3,046
     - 296,458
     - 292,252
   * - ``sos_top``
     - 186fcf4
     - 16,021
     - 15,361
     - 4,931
     - 346,769
     - 340,830
   * - ``sos_top``
     - a34c90d
     - 15,037
     - 14,480
     - 4,873
     - 335,470
     - 330,546

With scan flops (44,200 um2 more) the partition then holds about 340,700 um2
of cells, so 53% utilization needs a core of about 1.78 mm2 before placement
buffers and 1.81 mm2 with 5% of them. The partition is now 3% above its
planned cells. The estimate of the layout still meets 8.5 ns, with 0.09 ns to
spare in the partition, whose worst path remains in the square root.

Findings
--------

* The top passes ``LANES`` to each ``sos_part`` instance. A hardened block
  must be instantiated without parameter overrides: sign-off's design check
  fails on ``rtl/sos_top.sv`` lines 149 to 224, and the netlist then holds
  ``sos_part #(.LANES(2))``, which the timer refuses (STA-0171). Commit
  ed9fe11 instantiates the partitions without parameters.
* The worst path of the partition lies in one stage of the square root.
