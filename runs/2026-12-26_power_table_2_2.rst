Power table of Release 2.1 for 2.2
==================================

Release 2.2 must bring the top's workload power from 147.955 mW to the
specification's goal of 140.0 mW or less, so 7.955 mW must be recovered.
This record splits the 2.1 figure by unit, register group and clock gate,
and estimates the gain of each lever from the split.

Every figure below is from the release build of 553d42d (run record Release
2.1) and its two sign-off release runs, called S (``signoff run
signoff/caf_slice.toml --release``, started 15:31:10 UTC) and T (``signoff
run signoff/kluang_caf.toml --release``, started 15:42:29 UTC), as read by
``make power-table`` on 2026-12-26::

  make power-table POWER_BUILD=/var/cache/kluang-caf/build-release21
  POWER TABLE PASS caf_slice
  POWER TABLE PASS kluang_caf

The run took 7 s and wrote ``build/power_table/caf_slice.rst`` and
``kluang_caf.rst``. The release build was only read.

Inputs
------

``scripts/power_table.py`` reads four files of each level and the standard
cells at the corner of the power check (``typ_1p20V_25C``):

=======================================  ============================================  ========  ========
file                                     contents                                      slice     top
=======================================  ============================================  ========  ========
``LEVEL/final.v``                        final netlist, for the clock trace            9ac4cdc6  e75f7d3c
``signoff/LEVEL/power/instances.tsv``    power of every leaf instance                  5cb31663  71aa40f4
``signoff/LEVEL/activity/activity.tcl``  transitions per second and duty of every pin  74a3ca32  add30b28
``signoff/LEVEL/report.json``            the power check and its figures               4aef0e37  7726d818
=======================================  ============================================  ========  ========

The columns give the first eight digits of each file's SHA-256. The netlists
carry the checksums of the release record. The SRAM and slice Liberty files
in ``signoff/LEVEL/power`` give the pin capacitances of the macros.

The activity is that of the workload run from 809,840 to 978,516 ns, the
batch window of 168.676 us or 25,304 cycles of ``clk_core``. ``clk_core``
has 3.00031e8 transitions per second. The activity is keyed by pin name
(``INST.PIN``, with ``/`` of the instance written as ``.``) and by port
name, not by net.

Method
------

Each register's clock pin is traced back through buffers, inverters and
clock gates to a clock port, and the tree is then followed forward from the
ports. The nearest gate is the register's clock source. A cell is in the
clock class when it is a gate or a buffer on a traced clock net, in the
sequential class when the library gives it a flip-flop or latch, and a macro
when the library does not hold it. Every other cell is combinational.

The top's instance report lists ``u_slice0`` to ``u_slice3`` with no power.
The sign-off total counts each slice with the 29.820 mW of run S, and the
table does the same, reading run S's report.

A unit is the first one or two levels of an instance path. The slice's
combinational cells carry no path (13,166 cells named ``_N_``), nor do the
repair buffers of either level, so each such cell is counted with the units
that its outputs reach through other such cells. A cell that reaches several
units is split in equal parts (2.547 mW at the slice, 0.053 mW at the top).
A clock buffer goes with the unit it serves, else with its gate, else with
the clock's own tree.

A gate's duty is its ``GCLK`` transitions over those of its clock port. A
register's clock fraction is its clock pin's transitions over those of
``clk_core``, and its Q rate the Q transitions per ``clk_core`` cycle. A
register clocks in a cycle when its clock pin sees an active edge in it, one
per two transitions.

Totals
------

=============  ============  ========  ==========  =======
class          slice, table  slice, S  top, table  top, T
=============  ============  ========  ==========  =======
clock          6.305         6.305     6.078       6.078
sequential     13.660        13.660    12.536      12.536
combinational  8.909         8.909     7.584       7.584
macro          0.946         0.946     121.756     121.756
total          29.820        29.820    147.955     147.955
=============  ============  ========  ==========  =======

Figures in mW. The totals agree with the check's figures within 1e-12 mW at
both levels, and the classes agree exactly. The script stops when the total
differs by more than one part in a million. The top's macro class is the
four slices (119.279 mW) and its three SRAMs (2.477 mW).

Power by unit
-------------

==========================  ==========  ==========  =============  ======  =====
slice unit                  clock tree  sequential  combinational  macros  total
==========================  ==========  ==========  =============  ======  =====
``u_doppler_rot``           0.524       1.296       1.191          0.000   3.012
``g_lane[5].u_mac_lane``    0.580       1.150       1.127          0.000   2.856
``g_lane[4].u_mac_lane``    0.553       1.157       1.128          0.000   2.837
``g_lane[3].u_mac_lane``    0.512       1.158       1.141          0.000   2.810
``g_lane[2].u_mac_lane``    0.498       1.142       1.099          0.000   2.739
``g_lane[1].u_mac_lane``    0.502       1.138       1.090          0.000   2.730
``g_lane[0].u_mac_lane``    0.401       1.153       1.054          0.000   2.608
``u_ref_delay``             0.427       1.010       0.111          0.000   1.548
``u_result_hold``           0.007       0.635       0.842          0.000   1.484
``u_bist/u_rover_engine``   0.363       0.998       0.009          0.000   1.371
``u_bist/u_ref_engine``     0.315       0.987       0.015          0.000   1.317
clock tree of ``clk_core``  1.198       0.000       0.000          0.000   1.198
11 other units              0.426       1.837       0.102          0.946   3.310
==========================  ==========  ==========  =============  ======  =====

==============================  ==========  ==========  =============  =======  =======
top unit                        clock tree  sequential  combinational  macros   total
==============================  ==========  ==========  =============  =======  =======
``u_slice0`` to ``u_slice3``    0.075       0.000       0.012          119.279  119.367
``u_channelizer/u_cic``         0.520       4.308       4.293          0.000    9.121
``u_channelizer/u_fir``         0.566       2.123       1.477          0.000    4.165
clock tree of ``clk_core``      3.131       0.000       0.000          0.000    3.131
``u_channelizer/u_mixer``       0.229       0.884       1.544          0.000    2.657
``u_fir_hist``                  0.034       0.000       0.016          2.270    2.321
``u_batch_seq``                 0.143       0.998       0.013          0.000    1.155
``u_mbist_ctrl/u_hist_engine``  0.151       0.667       0.028          0.000    0.846
``u_mbist_ctrl/u_map1_engine``  0.213       0.577       0.000          0.000    0.790
``u_mbist_ctrl/u_map0_engine``  0.096       0.575       0.000          0.000    0.671
``u_mbist_ctrl``                0.091       0.570       0.000          0.000    0.661
128 other units                 0.828       1.835       0.199          0.207    3.069
==============================  ==========  ==========  =============  =======  =======

Figures in mW, from runs S and T. The slices' clock tree power at the top is
that of the delay cells before their clock pins. The six lanes and the
rotator are 66% of a slice, and the two march engines 9%.

Register groups
---------------

The 20 groups of each level that take the most power (mW, runs S and T):

============================================  =====  =====================  ========  ======  =====
slice group                                   count  clock                  fraction  Q rate  power
============================================  =====  =====================  ========  ======  =====
``u_ref_delay/tap``                           96     ``u_shift_gate``       0.976     0.432   1.010
``u_bist/u_ref_engine/rdata_q``               64     ``clk_core``           1.000     0.122   0.419
``u_bist/u_rover_engine/rdata_q``             64     ``clk_core``           1.000     0.120   0.419
``u_result_hold/hold_i``                      140    ``u_hold_gate``        0.001     0.000   0.299
``u_result_hold/hold_q``                      140    ``u_hold_gate``        0.001     0.000   0.287
``g_lane[3].u_mac_lane/accumulator_i``        28     ``u_accumulate_gate``  0.971     0.254   0.220
``u_bist/u_rover_engine/u_misr/signature``    32     ``clk_core``           1.000     0.000   0.217
``g_lane[5].u_mac_lane/accumulator_i``        28     ``u_accumulate_gate``  0.971     0.254   0.213
``g_lane[0].u_mac_lane/accumulator_i``        28     ``u_accumulate_gate``  0.971     0.254   0.213
``u_bist/u_rover_engine/g_multi_word.spill``  32     ``clk_core``           1.000     0.000   0.211
``u_bist/bist_sig``                           32     ``clk_core``           1.000     0.000   0.211
``g_lane[1].u_mac_lane/accumulator_i``        28     ``u_accumulate_gate``  0.971     0.253   0.209
``u_bist/u_ref_engine/g_multi_word.spill``    32     ``clk_core``           1.000     0.000   0.209
``u_ref_port/wdata_q``                        32     ``clk_core``           1.000     0.000   0.208
``g_lane[2].u_mac_lane/accumulator_i``        28     ``u_accumulate_gate``  0.971     0.253   0.208
``u_bist/u_ref_engine/u_misr/signature``      32     ``clk_core``           1.000     0.000   0.208
``g_lane[4].u_mac_lane/accumulator_i``        28     ``u_accumulate_gate``  0.971     0.255   0.208
``g_lane[4].u_mac_lane/accumulator_q``        28     ``u_accumulate_gate``  0.971     0.255   0.208
``g_lane[0].u_mac_lane/accumulator_q``        28     ``u_accumulate_gate``  0.971     0.256   0.208
``g_lane[2].u_mac_lane/accumulator_q``        28     ``u_accumulate_gate``  0.971     0.253   0.207
============================================  =====  =====================  ========  ======  =====

===============================================  =====  ===========================  ========  ======  =====
top group                                        count  clock                        fraction  Q rate  power
===============================================  =====  ===========================  ========  ======  =====
``u_mbist_ctrl/u_hist_engine/rdata_q``           32     ``clk_core``                 1.000     0.356   0.306
``u_channelizer/u_fir/sum_other``                36     ``u_sum_gate``               0.765     0.367   0.288
``u_channelizer/u_fir/sum_latest``               36     ``u_sum_gate``               0.765     0.369   0.284
``u_channelizer/u_fir/product``                  33     ``u_product_gate``           0.765     0.360   0.277
``u_channelizer/u_fir/read_data``                32     ``u_data_gate``              0.710     0.356   0.239
``u_channelizer/u_cic/g_integ[1].integ3_value``  64     ``g_integ[1].u_integ_gate``  0.164     0.083   0.235
``u_channelizer/u_cic/g_integ[2].integ3_value``  64     ``g_integ[2].u_integ_gate``  0.164     0.082   0.234
``u_channelizer/u_cic/g_integ[0].integ3_value``  64     ``g_integ[0].u_integ_gate``  0.164     0.082   0.233
``u_channelizer/u_cic/g_integ[3].integ3_value``  64     ``g_integ[3].u_integ_gate``  0.164     0.082   0.232
``u_channelizer/u_cic/g_integ[3].integ2_value``  64     ``g_integ[3].u_integ_gate``  0.164     0.054   0.216
``u_channelizer/u_cic/g_integ[2].integ2_value``  64     ``g_integ[2].u_integ_gate``  0.164     0.055   0.214
``u_mbist_ctrl/u_hist_engine/u_misr/signature``  32     ``clk_core``                 1.000     0.000   0.213
``u_channelizer/u_cic/g_integ[1].integ2_value``  64     ``g_integ[1].u_integ_gate``  0.164     0.052   0.213
``u_channelizer/u_cic/g_integ[0].integ2_value``  64     ``g_integ[0].u_integ_gate``  0.164     0.054   0.212
``u_write_stage_east/ref_wdata_q``               32     ``clk_core``                 1.000     0.000   0.208
``u_mbist_ctrl/u_map1_engine/u_misr/signature``  32     ``clk_core``                 1.000     0.000   0.207
``u_write_stage_west/ref_wdata_q``               32     ``clk_core``                 1.000     0.000   0.207
``u_mbist_ctrl/signature``                       32     ``clk_core``                 1.000     0.000   0.207
``u_mbist_ctrl/u_map1_engine/rdata_q``           32     ``clk_core``                 1.000     0.000   0.207
``u_mbist_ctrl/u_map0_engine/rdata_q``           32     ``clk_core``                 1.000     0.000   0.207
===============================================  =====  ===========================  ========  ======  =====

A register clocked in every cycle costs about 6.5 uW whatever its data. The
march engines' ``rdata_q`` take the SRAMs' read data in every cycle, so they
toggle in the workload although only the BIST compares them. The
``u_result_hold`` registers sit behind a gate open in 0.1% of the cycles and
still take 2.1 uW each from their ``D`` pins (below).

Registers clocked per cycle
---------------------------

========================================  =====  ===============  =====  ===============
registers                                 slice  clocked a cycle  top    clocked a cycle
========================================  =====  ===============  =====  ===============
free-running on ``clk_core``              525    525.0            828    828.0
free-running on ``clk_fab``, ``clk_adc``  --     --               53     16.7
free-running on ``tck`` (stopped)         --     --               178    0.0
gated, duty above 90%                     1,008  979.5            0      0.0
gated, duty 50% to 90%                    0      0.0              227    165.0
gated, duty 10% to 50%                    128    31.2             1,244  181.1
gated, duty 10% or less                   444    0.6              2,449  32.7
tied clock (spares)                       25     0.0              58     0.0
all registers                             2,130  1,536.3          5,037  1,223.5
========================================  =====  ===============  =====  ===============

Runs S and T. The clocked columns give the mean number of registers that
clock in one ``clk_core`` cycle of the window. In a pass cycle 1,533 of a
slice's registers clock: the 525 free-running ones and the 1,008 behind the
lanes', rotator's and delay line's gates, which are open in 97.1% to 97.6%
of the window's cycles. The whole block clocks 7,369 registers in a mean
cycle, 83% of them in the slices. Of the slice's 525 free-running registers,
283 never toggle and 44 toggle in under 1% of the cycles.

Clock gates
-----------

The gates of one family are given in one row. The cells and
subtrees are the gates' and their buffers' own power, and the wire column is
the part of their switching power that charges wire rather than pins, from
the library's pin capacitances.

==========================================  =====  =====  =====  =====  =======  =====  ======
slice gate                                  gates  duty   flops  cells  subtree  wire   flops
==========================================  =====  =====  =====  =====  =======  =====  ======
``g_lane[*].u_mac_lane/u_accumulate_gate``  6      0.971  336    0.039  1.486    0.352  2.509
``g_lane[*].u_mac_lane/u_product_gate``     6      0.971  432    0.038  1.471    0.297  4.388
``u_ref_delay/u_shift_gate``                1      0.976  96     0.007  0.420    0.097  1.010
``u_doppler_rot/u_multiply_gate``           1      0.971  72     0.007  0.221    0.044  0.696
``u_doppler_rot/u_take_gate``               1      0.971  36     0.006  0.129    0.021  0.298
``u_doppler_rot/u_round_gate``              1      0.971  20     0.005  0.083    0.016  0.192
``u_doppler_rot/u_phase_gate``              1      0.972  16     0.005  0.061    0.012  0.110
``u_pass_ctrl/u_ref_word_gate``             1      0.245  64     0.006  0.055    0.010  0.179
``u_pass_ctrl/u_rover_word_gate``           1      0.243  64     0.005  0.054    0.010  0.161
``u_result_hold/u_hold_gate``               1      0.001  280    0.002  0.001    0.000  0.586
``u_result_hold/u_present_gate``            1      0.006  56     0.002  0.001    0.000  0.017
``u_capture/g_lane[*].u_gate``              4      0.000  64     0.009  0.000    0.000  0.038
four other closed gates                     4      0.001  44     0.009  0.000    0.000  0.003
all gates                                   29     --     1,580  0.141  3.981    0.860  10.187
==========================================  =====  =====  =====  =====  =======  =====  ======

================================================  =====  ==============  =====  =====  =======  =====  =====
top gate                                          gates  duty            flops  cells  subtree  wire   flops
================================================  =====  ==============  =====  =====  =======  =====  =====
``u_channelizer/u_cic/g_integ[*].u_integ_gate``   4      0.164           768    0.018  0.394    0.117  2.589
``u_channelizer/u_cic/g_comb[*].u_comb_gate``     4      0.014           768    0.010  0.033    0.009  1.160
``u_channelizer/u_cic/u_sample_gate``             1      0.055           64     0.003  0.015    0.004  0.194
``u_channelizer/u_cic/u_comb3_gate``              1      0.055           64     0.003  0.013    0.003  0.160
``u_channelizer/u_cic/u_output_gate``             1      0.055           32     0.003  0.005    0.001  0.022
``u_channelizer/u_fir/u_sum_gate``                1      0.765           72     0.005  0.139    0.033  0.572
``u_channelizer/u_fir/u_product_gate``            1      0.765           35     0.005  0.092    0.034  0.285
``u_channelizer/u_fir/u_operand_gate``            1      0.765           17     0.005  0.045    0.015  0.131
``u_channelizer/u_fir/u_data_gate``               1      0.710           32     0.005  0.058    0.011  0.239
``u_channelizer/u_fir/u_pair_gate``               1      0.710           17     0.006  0.025    0.007  0.124
``u_channelizer/u_fir/u_coef_gate``               1      0.382           18     0.008  0.028    0.013  0.088
``u_channelizer/u_fir/u_first_gate``              1      0.382           16     0.007  0.015    0.004  0.084
``u_channelizer/u_fir/u_output_gate``             1      0.055           19     0.003  0.002    0.000  0.029
``u_channelizer/u_fir/u_write_gate``              1      0.055           32     0.003  0.005    0.001  0.024
``u_channelizer/u_fir/u_result_gate``             1      0.055           9      0.003  0.001    0.000  0.023
``u_channelizer/u_fir/g_input[*].u_gate``         4      0.014           128    0.010  0.005    0.001  0.035
``u_channelizer/u_mixer/g_phase[*].u_gate``       4      0.164           128    0.017  0.070    0.018  0.345
``u_channelizer/u_mixer/u_stage3_gate``           1      0.655           30     0.006  0.054    0.015  0.226
``u_channelizer/u_mixer/u_stage2_gate``           1      0.655           22     0.006  0.040    0.011  0.176
``u_channelizer/u_mixer/u_stage1_gate``           1      0.655           2      0.007  0.000    0.000  0.023
``u_channelizer/u_mixer/u_sample_gate``           1      0.164           24     0.004  0.010    0.003  0.049
``u_channelizer/u_adc_cdc/g_entry[*].u_gate``     8      0.125           192    0.005  0.017    0.004  0.124
``u_channelizer/u_adc_cdc/u_sample_gate``         1      0.164           24     0.005  0.013    0.005  0.055
``u_channelizer/u_out/u_data_gate``               1      0.055           20     0.003  0.003    0.001  0.014
``u_channelizer/u_out/u_instant_gate``            1      0.014           32     0.002  0.002    0.000  0.005
``u_channelizer/u_out/u_capture_gate``            1      0.000           32     0.002  0.000    0.000  0.000
``u_power_calc/*/u_gate``                         4      0.121 to 0.182  74     0.012  0.024    0.007  0.091
``u_batch_seq/u_result_data/u_gate``              1      0.099           56     0.003  0.013    0.003  0.034
``u_batch_seq/u_batch_count/u_gate``              1      0.000           32     0.002  0.000    0.000  0.000
``u_map_writer/u_write_data/u_gate``              1      0.020           41     0.003  0.003    0.001  0.012
``u_map_writer/g_peak[*].u_peak/u_gate``          4      0.000           212    0.009  0.000    0.000  0.024
``u_peak_refine/*/u_gate``                        10     0.003 or less   394    0.022  0.000    0.000  0.003
``u_csr/*/u_gate``                                23     0.000           402    0.052  0.000    0.000  0.001
``u_ahb_bridge/*``, ``u_ahb_slave/u_rdata_gate``  3      0.008 or less   112    0.004  0.001    0.000  0.003
all gates                                         92     --              3,920  0.259  1.127    0.326  6.945
================================================  =====  ==============  =====  =====  =======  =====  =====

Figures in mW, from runs S and T. The four other closed gates of the slice
are ``u_freq_gate``, ``u_delay_gate``, ``u_channel_gate`` and
``u_pass_ctrl/u_freq_gate``. At the top the ``g_entry`` gates run on
``clk_adc`` and ``u_held_gate`` and ``u_rdata_gate`` on ``clk_fab``, and
their duty is counted against their own clock.

The per-instance report gives one internal power for each register, so the
clock pin's share cannot be separated in it. It is estimated from the
registers whose other pins never toggle in the window: 21.52 fJ per clock
transition at the slice (202 registers) and 21.58 fJ at the top (592), or
6.5 uW for a register clocked in every cycle. The library's tables make this
energy depend on the register's state, so a toggling register differs: a
``rdata_q`` register of the rover engine takes 6.07 uW of internal power, an
idle ``bist_sig`` register 6.45 uW. A register behind a closed gate still
takes internal power from its ``D`` pin with the clock held low, a median of
59.4 fJ per ``D`` transition at the slice (441 registers clocked in under 1%
of the cycles) and 41.0 fJ at the top (568).

Ungated idle registers
----------------------

==================================  ====  =====  ==========  =======  =====
unit (runs S and T)                 idle  power  clock pins  holding  power
==================================  ====  =====  ==========  =======  =====
slice ``u_bist/u_rover_engine``     87    0.579  0.562       0        0.000
slice ``u_bist/u_ref_engine``       87    0.567  0.562       0        0.000
slice ``u_ref_port``                42    0.274  0.271       0        0.000
slice ``u_bist``                    41    0.269  0.265       0        0.000
slice ``u_capture``                 14    0.094  0.090       0        0.000
slice top-level logic               6     0.040  0.039       21       0.125
slice ``u_pass_ctrl``               0     0.000  0.000       19       0.120
slice, 3 other units                6     0.042  0.039       4        0.025
slice total                         283   1.866  1.828       44       0.270
top ``u_mbist_ctrl/u_map0_engine``  89    0.575  0.576       0        0.000
top ``u_mbist_ctrl``                88    0.570  0.570       0        0.000
top ``u_batch_seq``                 77    0.499  0.498       71       0.399
top ``u_mbist_ctrl/u_map1_engine``  59    0.383  0.382       30       0.194
top ``u_mbist_ctrl/u_hist_engine``  54    0.361  0.350       0        0.000
top ``u_write_stage_east``          45    0.292  0.291       20       0.117
top ``u_write_stage_west``          45    0.292  0.291       20       0.117
top ``u_csr``                       14    0.091  0.091       2        0.013
top ``u_peak_refine``               5     0.032  0.032       18       0.116
top, 21 other units                 65    0.335  0.323       17       0.057
top total                           541   3.431  3.405       178      1.012
==================================  ====  =====  ==========  =======  =====

Idle registers sit on a free-running clock and never toggle in the window.
Holding registers toggle at their outputs in under 1% of the cycles. Power is in mW. The
top's 178 registers on ``tck``, which stands still in the workload, are left
out.

Estimates by lever
------------------

A lever at the slice counts four times at the top. A register that a new or
closed gate stops costs nothing but its leakage and its ``D`` transitions at
the energies above. Each new gate is charged as a closed gate cell (2.25 uW
at the slice, 2.24 uW at the top, the median of the closed gates) and a stub
on the free-running tree, taken as the mean power per sink of the tree's
leaf buffers (2.27 uW at the slice, 2.97 uW at the top).

(a) BIST gates
~~~~~~~~~~~~~~

Each march engine's registers go behind a gate open from a BIST run's start
to its done, except ``bist_en``. In ``slice_bist`` the gate takes
``running``, ``selected``, ``bist_done`` and ``bist_fail``, while
``select_q``, ``sig_select_q`` and ``bist_sig``, which the function samples
or reads in every cycle, stay ungated. In ``mbist_ctrl`` the idle registers
go behind a gate whose enable also covers the update cycle, except
``update_seen`` and its synchronizer. Only ``rdata_q`` keeps a ``D``
activity, from the SRAM read data. The engines' own leaf buffers are taken
in the share of their registers.

================================  =====  ========  ======  ==========  =======
part                              flops  flops mW  D left  clock tree  gain mW
================================  =====  ========  ======  ==========  =======
``u_bist/u_rover_engine``         150    0.992     0.068   0.361       1.284
``u_bist/u_ref_engine``           150    0.980     0.069   0.313       1.224
``u_bist``, four status groups    6      0.039     0.000   0.004       0.043
three new gates and stubs                                              -0.014
slice                                                                  2.537
``u_mbist_ctrl/u_hist_engine``    85     0.661     0.070   0.149       0.739
``u_mbist_ctrl/u_map0_engine``    88     0.569     0.000   0.095       0.664
``u_mbist_ctrl/u_map1_engine``    88     0.570     0.000   0.211       0.781
``u_mbist_ctrl``, idle registers  87     0.563     0.000   0.090       0.653
four new gates and stubs                                               -0.021
top                                                                    2.816
================================  =====  ========  ======  ==========  =======

The top gains 4 x 2.537 + 2.816 = 12.96 mW. Gating ``bist_sig`` too, with
an enable that also covers a change of ``bist_sig_sel``, would add 4 x 0.211
= 0.84 mW.

(b) ``mac_lane`` sums
~~~~~~~~~~~~~~~~~~~~~

Registering the two 19-bit sums in place of the four 18-bit products removes
34 of a lane's 72 product registers. The six product gates drive 4.388 mW of
registers through 1.471 mW of subtree buffers, and 34/72 of both go, so the
gain is (4.388 + 1.471) x 34/72 = 2.767 mW a slice and 11.07 mW at the top.
This is the zero-delay figure. The adders that move in front of the
registers then see the multipliers' glitches, which are not charged here.

(c) ``doppler_rot`` sums
~~~~~~~~~~~~~~~~~~~~~~~~

The multiply gate drives 0.696 mW of registers through 0.221 mW of buffers,
so the gain is (0.696 + 0.221) x 34/72 = 0.433 mW a slice and 1.73 mW at the
top, with the same caveat on glitches.

(d) Holding registers
~~~~~~~~~~~~~~~~~~~~~

The candidates are the idle and holding registers on the free-running clock
that hold data or configuration in groups of four or more, outside the BIST
and the top's write stages. Valid bits, counters, state and handshake
registers and the synchronizers are left out.

==============================================================================================  =====  ========  =======
candidates                                                                                      flops  flops mW  gain mW
==============================================================================================  =====  ========  =======
slice ``u_ref_port`` ``wdata_q`` and ``addr_q``, with leaf buffers                              41     0.267     0.323
slice ``cfg_wdata_q`` and ``cfg_addr_q``                                                        20     0.117     0.117
two new gates and stubs                                                                                          -0.009
slice                                                                                                            0.430
top ``u_batch_seq`` ``rows``, ``run_cols``, ``run_shift``                                       20     0.129     0.129
top ``u_batch_seq`` ``pass_freq``, ``pass_delay``, ``pass_cycles``, ``row_base``, ``col_base``  57     0.327     0.327
top ``u_batch_seq`` ``cfg_addr``, ``write_channel``                                             6      0.039     0.039
top ``u_ahb_slave/addr_q`` (``clk_fab``)                                                        14     0.036     0.036
four new gates and stubs                                                                                         -0.021
top                                                                                                              0.511
==============================================================================================  =====  ========  =======

The top gains 4 x 0.430 + 0.511 = 2.23 mW. The slice's port registers would
take their gates' enables from the ports ``ref_we`` and ``cfg_we``, which
adds a path from the slice's inputs to the gates' latches that must be
timed.

(e) Merges and enables
~~~~~~~~~~~~~~~~~~~~~~

No gate at the slice holds few registers at a high duty, but two hold 16 and
20 at 97%. Replacing ``u_doppler_rot/u_phase_gate`` and ``u_round_gate`` by
enable multiplexers on the free-running tree saves their cells and subtrees
(0.066 and 0.088 mW). It costs the clock pins in the 3% of cycles that the
gates now skip, a leaf share and a ``mux2`` for each register (0.039 and
0.049 mW), so 0.067 mW a slice is left. The six accumulate gates share one
enable net, as do the product gates of lanes 1 to 5, and lane 0's product
gate has an enable of the same duty on another net. Merging each set into
one gate saves the internal power of the other cells, 0.022 and 0.017 mW a
slice. At the top, replacing the high-duty gates with few registers costs
more than it saves (0.007 mW saved against 0.010 mW spent for the mixer's
``u_stage1_gate`` with two registers). The top gains 4 x (0.067 + 0.039) =
0.42 mW.

(f) Clustering
~~~~~~~~~~~~~~

The active gated subtrees spend 0.859 mW a slice and 0.313 mW at the top on
wire. Their wire energy per sink and transition ranges from 2.0 to 4.1 fJ at
the slice (the accumulate gates highest) and from 0.9 to 6.3 fJ at the top.
If every subtree reached the best quarter's figure (2.18 fJ at the slice,
2.44 fJ at the top), the wire would fall by 0.203 mW a slice and 0.065 mW at
the top, 4 x 0.203 + 0.065 = 0.88 mW in all. The figure assumes that every
subtree can be placed as tightly as the best quarter, and counts no buffer
that clustering would save.

Ranking
-------

====  ========================  ========  ======  ==============
rank  lever                     slice mW  top mW  top alone (mW)
====  ========================  ========  ======  ==============
1     BIST gates (a)            2.537     12.96   134.99
2     ``mac_lane`` sums (b)     2.767     11.07   136.89
3     holding registers (d)     0.430     2.23    145.72
4     ``doppler_rot`` sums (c)  0.433     1.73    146.22
5     clustering (f)            0.203     0.88    147.08
6     merges and enables (e)    0.106     0.42    147.53
====  ========================  ========  ======  ==============

Release 2.1 gives 147.955 mW (run T). Either (a) or (b) alone meets the
goal, with 5.0 and 3.1 mW to spare. Together they give about 124 mW. The
gains do not add exactly, since (b), (c), (e) and (f) change the same
subtrees.

The table shows one lever that the list does not hold. Registers behind
gates of 10% duty or less take 0.645 mW a slice and 1.744 mW at the top,
almost all from ``D`` transitions, 4.32 mW in all. The largest are
``u_result_hold`` (0.586 mW a slice) and the CIC's ``g_comb`` registers
(1.160 mW), whose ``D`` inputs follow the lanes' sums and the comb stages'
inputs in every cycle. Holding those inputs still while the gates are closed would
recover most of it.

What the table cannot show
--------------------------

- Glitches. The activity comes from a run without cell delays, so the power
  of the adders that (b) and (c) move, and of every other cone, is a lower
  bound. A timed run must judge (b) and (c).
- The clock pin's share of a register's internal power. The report does not
  separate it, and the estimate above depends on the register's state.
- Wire power from the parasitics. The wire column is the switching power
  less the load pins' part from the library's capacitances, so a driver's
  own output capacitance, if any, counts as wire.
- The power of the new gates' enable logic, the trees that the router will
  build for them, and the timing of the changed paths.
- The split of shared combinational cells between units, which is by
  connection and in equal parts, not measured.

Bad inputs
----------

Each bad input was made in a scratch folder of symbolic links to the release
build, with one file replaced by a changed copy:

=========  =================================================================
folder     change
=========  =================================================================
missing    the slice's ``instances.tsv`` taken away
total      one register's internal power doubled, its total kept equal to
           the sum of its parts
tsvline    a line of four fields put into ``instances.tsv``
tclline    a ``set_power_activity`` command put into ``activity.tcl``
verilog    an ``assign`` statement put into the slice's ``final.v``
noslice    the top's run without the slice's ``report.json``
=========  =================================================================

Every run ended with ``POWER TABLE FAIL`` and ``make`` with exit 2, and wrote
no table. The script's messages were, in that order::

  power table: build/bad_inputs/missing/signoff/caf_slice/power/instances.tsv: missing
  power table: the instances add up to 29.826304 mW, sign-off gives 29.819852 mW
  power table: build/bad_inputs/tsvline/signoff/caf_slice/power/instances.tsv:2000: unparsed line: u_bist/bist_sig[3]  sg13g2_sdfrbpq_1  6.4e-06  0.0
  power table: build/bad_inputs/tclline/signoff/caf_slice/activity/activity.tcl:300: unparsed line: set_power_activity -input -activity 0.1
  power table: build/bad_inputs/verilog/caf_slice/final.v:70005: assign statements are not handled
  power table: build/bad_inputs/noslice/signoff/kluang_caf/power/instances.tsv: u_slice0 (caf_slice) has no power and no sign-off run of its own

The tabs of the third message are shown as two spaces.

Not run
-------

No lever was built or simulated, and no timed activity was made. The
estimates rest on the zero-delay activity of runs S and T alone.
