Worst paths of each level
=========================

``make worst-paths`` (``scripts/worst_paths.tcl``, a step of ``make
signoff``) lists the ten worst setup paths at the slow corner and the ten
worst hold paths at the fast corner of each level, in functional mode, on
the netlists and parasitics of the sign-off runs: the partition alone, and
the top flat through its four partitions. The lists below are of the whole
sign-off run clean-4 (commit 13a123a). Launch and capture are the clock
arrivals at the start and end registers, data is the end's arrival less the
launch, and the largest stage names the cell with the largest delay on the
path, the start's own clock-to-output included.

Classes
-------

.. list-table::
   :header-rows: 1

   * - level, check
     - paths
     - slack (ns)
     - what limits them
     - what would be tried next
   * - ``sos_part`` setup
     - all ten: SRAM ``A_DOUT`` through the bank-select multiplexer to the
       read-data capture registers, 3 or 4 stages
     - +0.570 to +0.669
     - the SRAM's 6.78 to 6.87 ns clock-to-output; the SRAMs are clocked
       0.33 to 0.44 ns ahead of the capture registers
     - a larger SRAM clock lead, which the 0.7 ns skew limit (0.523 ns
       flat) bounds at about 0.15 ns more
   * - ``sos_part`` hold
     - nine from the ``cmd_data`` and ``ld_data`` pins to their input
       registers (1 or 2 stages), one from the bank address to a window
       base register
     - +0.088 to +0.107
     - the port budget's zero minimum delay against 0.51 ns of clock at the
       register, and the flow's hold margin
     - nothing: the margin is what the flow keeps
   * - ``sos_top`` setup
     - eight from ``u_seq.config_busy`` to ``u_seq.cmd_data`` (14 to 22
       stages), one from ``u_regs.held_addr``, one from a partition's
       register to ``scan_out[11]``
     - +0.096 to +0.408
     - the command word's select logic, whose worst stage is a
       ``sg13g2_nand4_1`` driving 1.5 ns into a long wire
     - upsizing that gate and placing the command registers beside their
       select logic in the south band
   * - ``sos_top`` hold
     - register file to sequencer (``g_scale`` to ``scale_work``, 2 stages),
       register file internal and the result's valid, 1 or 2 stages
     - +0.085 to +0.092
     - back-to-back registers with the capture clocked 20 to 70 ps after
       the launch, against the 50 ps hold uncertainty
     - nothing: every hold path keeps the flow's margin

Lists
-----

::

    worst_paths sos_part slow: 10 worst paths
       slack stages  launch capture    data  start                              end                                largest stage
       0.570      4   0.802   1.221   7.690  SRAM u_lane1                       flop u_lane1.u_bank.read_data[]$_DFF_P_ RM_IHPSG13_1P_512x64_c2_bm_bist 6.784
       0.606      3   0.781   1.221   7.600  SRAM u_lane1                       flop u_lane1.u_bank.read_data[]$_DFF_P_ RM_IHPSG13_1P_512x64_c2_bm_bist 6.825
       0.619      4   0.781   1.222   7.633  SRAM u_lane1                       flop u_lane1.u_bank.read_data[]$_DFF_P_ RM_IHPSG13_1P_512x64_c2_bm_bist 6.869
       0.627      4   0.806   1.200   7.562  SRAM u_lane0                       flop u_lane0.u_bank.read_data[]$_DFF_P_ RM_IHPSG13_1P_512x64_c2_bm_bist 6.823
       0.635      4   0.866   1.196   7.479  SRAM u_lane0                       flop u_lane0.u_bank.read_data[]$_DFF_P_ RM_IHPSG13_1P_512x64_c2_bm_bist 6.794
       0.642      4   0.781   1.215   7.613  SRAM u_lane1                       flop u_lane1.u_bank.read_data[]$_DFF_P_ RM_IHPSG13_1P_512x64_c2_bm_bist 6.867
       0.645      4   0.781   1.214   7.594  SRAM u_lane1                       flop u_lane1.u_bank.read_data[]$_DFF_P_ RM_IHPSG13_1P_512x64_c2_bm_bist 6.871
       0.659      4   0.866   1.189   7.463  SRAM u_lane0                       flop u_lane0.u_bank.read_data[]$_DFF_P_ RM_IHPSG13_1P_512x64_c2_bm_bist 6.785
       0.668      4   0.802   1.213   7.562  SRAM u_lane1                       flop u_lane1.u_bank.read_data[]$_DFF_P_ RM_IHPSG13_1P_512x64_c2_bm_bist 6.782
       0.669      4   0.866   1.200   7.472  SRAM u_lane0                       flop u_lane0.u_bank.read_data[]$_DFF_P_ RM_IHPSG13_1P_512x64_c2_bm_bist 6.782
    worst_paths sos_part slow: PASS
    worst_paths sos_part fast: 10 worst paths
       slack stages  launch capture    data  start                              end                                largest stage
       0.088      1   0.000   0.515   0.614  port cmd_data[49]                  flop cmd_data_q[]$_DFF_P_          sg13g2_buf_1 0.057
       0.097      1   0.000   0.514   0.621  port cmd_data[57]                  flop cmd_data_q[]$_DFF_P_          sg13g2_buf_1 0.063
       0.099      1   0.000   0.513   0.622  port cmd_data[55]                  flop cmd_data_q[]$_DFF_P_          sg13g2_buf_1 0.062
       0.101      1   0.000   0.515   0.627  port cmd_data[50]                  flop cmd_data_q[]$_DFF_P_          sg13g2_buf_1 0.061
       0.101      1   0.000   0.517   0.629  port cmd_data[52]                  flop cmd_data_q[]$_DFF_P_          sg13g2_buf_1 0.063
       0.105      1   0.000   0.513   0.628  port cmd_data[51]                  flop cmd_data_q[]$_DFF_P_          sg13g2_buf_1 0.062
       0.106      1   0.483   0.511   0.130  flop u_lane0.u_bank.address_q[]$_DFF_P_ flop u_lane0.g_base[].g_word[1].base_q[12]$_DFF_P_ sg13g2_sdfrbpq_1 0.130
       0.106      1   0.000   0.508   0.623  port ld_data[36]                   flop ld_data_q[]$_DFF_P_           sg13g2_buf_1 0.061
       0.106      1   0.000   0.515   0.632  port cmd_data[53]                  flop cmd_data_q[]$_DFF_P_          sg13g2_buf_1 0.063
       0.107      2   0.000   0.521   0.633  port cmd_data[10]                  flop cmd_data_q[]$_DFF_P_          sg13g2_dlygate4sd1_1 0.081
    worst_paths sos_part fast: PASS
    worst_paths sos_top slow: 10 worst paths
       slack stages  launch capture    data  start                              end                                largest stage
       0.096     15   3.053   2.951   7.580  flop u_seq.config_busy$_DFFE_PP0P_ flop u_seq.cmd_data[]$_DFFE_PP_    sg13g2_nand4_1 1.524
       0.119     16   3.053   3.031   7.713  flop u_seq.config_busy$_DFFE_PP0P_ flop u_seq.cmd_data[]$_DFFE_PP_    sg13g2_buf_1 0.991
       0.179     15   3.053   3.038   7.639  flop u_seq.config_busy$_DFFE_PP0P_ flop u_seq.cmd_data[]$_DFFE_PP_    sg13g2_nand3_1 1.601
       0.234     15   3.053   3.090   7.657  flop u_seq.config_busy$_DFFE_PP0P_ flop u_seq.cmd_data[]$_DFFE_PP_    sg13g2_nand4_1 1.720
       0.240     17   0.750   3.031   7.186  flop u_regs.held_addr[]$_DFFE_PP_  flop u_seq.cmd_data[]$_DFFE_PP_    sg13g2_buf_1 0.991
       0.265     20   3.053   3.029   7.542  flop u_seq.config_busy$_DFFE_PP0P_ flop u_seq.cmd_data[]$_DFFE_PP_    sg13g2_buf_1 0.804
       0.293     15   3.053   3.030   7.497  flop u_seq.config_busy$_DFFE_PP0P_ flop u_seq.cmd_data[]$_DFFE_PP_    sg13g2_buf_1 0.991
       0.307      8   2.977   0.000   3.648  flop u_part2/u_lane1.fraction_carry_q[][1]$_DFF_P_ port scan_out[11]                  sg13g2_sdfrbpq_2 0.618
       0.324     22   3.053   3.030   7.492  flop u_seq.config_busy$_DFFE_PP0P_ flop u_seq.cmd_data[]$_DFFE_PP_    sg13g2_buf_1 0.771
       0.408     14   3.053   2.951   7.264  flop u_seq.config_busy$_DFFE_PP0P_ flop u_seq.cmd_data[]$_DFFE_PP_    sg13g2_nand4_1 1.730
    worst_paths sos_top slow: PASS
    worst_paths sos_top fast: 10 worst paths
       slack stages  launch capture    data  start                              end                                largest stage
       0.085      2   1.187   1.259   0.182  flop u_regs.g_scale[].value[12]$_DFF_PP0_ flop u_seq.scale_work[]$_DFF_P_    sg13g2_sdfrbpq_1 0.128
       0.088      2   1.187   1.258   0.182  flop u_regs.g_scale[].value[12]$_DFF_PP0_ flop u_seq.scale_work[]$_DFF_P_    sg13g2_sdfrbpq_1 0.128
       0.088      2   1.189   1.257   0.175  flop u_regs.g_scale[].value[11]$_DFF_PP1_ flop u_seq.scale_work[]$_DFF_P_    sg13g2_sdfrbpq_1 0.130
       0.088      2   1.187   1.259   0.185  flop u_regs.g_scale[].value[8]$_DFF_PP0_ flop u_seq.scale_work[]$_DFF_P_    sg13g2_sdfrbpq_1 0.139
       0.089      2   1.189   1.257   0.183  flop u_regs.g_scale[].value[17]$_DFF_PP0_ flop u_seq.scale_work[]$_DFF_P_    sg13g2_sdfrbpq_1 0.137
       0.089      2   1.189   1.258   0.184  flop u_regs.g_scale[].value[14]$_DFF_PP0_ flop u_seq.scale_work[]$_DFF_P_    sg13g2_sdfrbpq_1 0.138
       0.090      2   1.184   1.257   0.187  flop u_regs.g_scale[].value[17]$_DFF_PP0_ flop u_seq.scale_work[]$_DFF_P_    sg13g2_sdfrbpq_1 0.140
       0.091      1   1.178   1.211   0.142  flop u_regs.last_result[]$_DFF_PP0_ flop u_combine.reg_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 0.141
       0.091      1   1.178   1.228   0.160  flop u_regs.u_request_sync.stage2$_DFF_PP0_ flop u_regs.core_state[]$_DFFE_PP0P_ sg13g2_sdfrbpq_1 0.160
       0.092      1   1.179   1.208   0.132  flop u_regs.g_apod[].value[8]$_DFF_PP0_ flop u_regs.g_apod[].value[7]$_DFF_PP1_ sg13g2_sdfrbpq_1 0.131
    worst_paths sos_top fast: PASS
