.. Written by flow/az_focuser/eco_done_lost.tcl from the routed layout of release 1.1.

The distance runs from the place that the cell was chosen for (the mean of
what it joins) to its group, in µm.

=====================  ========  =====================  =====  ======  ========
New logic              Function  Spare cell             Group  Domain  Distance
=====================  ========  =====================  =====  ======  ========
clear_level_3          flop      spare_14_flop          14     cfg        131.5
clear_level_3_next     nor       spare_14_nor           14     cfg        131.5
irq_enable_3           flop      spare_13_flop          13     cfg         79.6
irq_enable_3_next      mux       spare_14_mux           14     cfg        129.1
flags_3                flop      spare_07_flop          07     core       252.1
flags_3_n              inverter  spare_07_inverter_a    07     core         0.0
flags_3_kept           nor       spare_07_nor           07     core         0.0
flags_3_next           mux       spare_07_mux           07     core         0.0
merge_n                nand      spare_13_nand          13     core        70.6
strip_end_n            inverter  spare_13_inverter_a    13     core        24.7
done_lost              nor       spare_13_nor           13     core        24.7
clear_was_low_3        flop      spare_08_flop          08     core       317.6
clear_was_low_3_next   inverter  spare_08_inverter_a    08     core         0.0
clear_edge_3           mux       spare_08_mux           08     core         0.0
read_data_11           mux       spare_13_mux           13     cfg         56.0
status_term_n          nand      spare_07_nand          07     cfg        320.8
enable_term_n          nand      spare_14_nand          14     cfg        344.4
read_term              nand      spare_12_nand          12     cfg        264.7
irq_term_3_n           nand      spare_08_nand          08     cfg        608.3
irq_terms_n            mux       spare_12_mux           12     cfg        311.0
flags_3_stage_0        delay     spare_02_buffer        02     core         0.0
flags_3_stage_1        delay     spare_02_xor           02     core         0.0
flags_3_stage_2        delay     spare_02_mux           02     core         0.0
flags_3_stage_3        delay     spare_00_buffer        00     core         0.0
flags_3_stage_4        delay     spare_00_mux           00     core         0.0
flags_3_stage_5        delay     spare_00_xor           00     core         0.0
flags_3_stage_6        delay     spare_00_inverter_a    00     core         0.0
flags_3_stage_7        delay     spare_00_inverter_b    00     core         0.0
flags_3_stage_8        delay     spare_02_inverter_a    02     core         0.0
flags_3_stage_9        delay     spare_02_inverter_b    02     core         0.0
flags_3_stage_10       delay     spare_02_nor           02     core         0.0
flags_3_stage_11       delay     spare_02_nand          02     core         0.0
flags_3_stage_12       delay     spare_08_xor           08     core         0.0
flags_3_stage_13       delay     spare_08_nor           08     core         0.0
flags_3_stage_14       delay     spare_08_inverter_b    08     core         0.0
status_term_n_1        repeater  spare_07_buffer        07     cfg         24.7
enable_term_n_2        repeater  spare_14_buffer        14     cfg         24.7
irq_term_3_n_3         repeater  spare_08_buffer        08     cfg         24.7
=====================  ========  =====================  =====  ======  ========

The flops take their clock and reset from these nets.

=====================  ==================  ==============================  ===============
New logic              Spare cell          Clock                           Reset          
=====================  ==================  ==============================  ===============
clear_level_3          spare_14_flop       clkbuf_leaf_7_cfg_clk           rebuffer9157   
irq_enable_3           spare_13_flop       clkbuf_leaf_6_cfg_clk           rebuffer4939   
flags_3                spare_07_flop       clkbuf_leaf_92_core_clk         rebuffer5343   
clear_was_low_3        spare_08_flop       clkbuf_leaf_121_core_clk        fanout13061    
=====================  ==================  ==============================  ===============
