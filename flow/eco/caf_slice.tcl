# the slice's abort: a configuration write to address 3 ends arming and a
# capture, from the spares beside the configuration port (cluster 24), the
# status registers (19) and the rover capture (12 and 7)

# abort = cfg_we_q and cfg_addr_q == 3
set high_zero [eco_spare spare_24_5 sg13g2_nor2_1]
eco_connect $high_zero A {cfg_addr_q[3]}
eco_connect $high_zero B {cfg_addr_q[2]}
eco_connect $high_zero Y eco_address_high_zero

set low_ones [eco_spare spare_24_3 sg13g2_nand2_1]
eco_connect $low_ones A {cfg_addr_q[1]}
eco_connect $low_ones B {cfg_addr_q[0]}
eco_connect $low_ones Y eco_address_low_ones_n

set write_high [eco_spare spare_24_4 sg13g2_nand2_1]
eco_connect $write_high A eco_address_high_zero
eco_connect $write_high B cfg_we_q
eco_connect $write_high Y eco_write_high_zero_n

set abort [eco_spare spare_24_6 sg13g2_a21oi_1]
eco_connect $abort A1 eco_address_low_ones_n
eco_connect $abort A2 eco_address_low_ones_n
eco_connect $abort B1 eco_write_high_zero_n
eco_connect $abort Y eco_write_abort

# to the rover capture, 700 um south-west, through two buffers
set south [eco_spare spare_24_2 sg13g2_buf_2]
eco_connect $south A eco_write_abort
eco_connect $south X eco_write_abort_south

set rover [eco_spare spare_12_2 sg13g2_buf_2]
eco_connect $rover A eco_write_abort_south
eco_connect $rover X eco_write_abort_rover

# busy ends only for an abort while armed or capturing
set abort_n [eco_spare spare_24_0 sg13g2_inv_2]
eco_connect $abort_n A eco_write_abort
eco_connect $abort_n Y eco_write_abort_n

set idle [eco_spare spare_19_5 sg13g2_nor2_1]
eco_connect $idle A [eco_q_net {u_capture/armed$_DFFE_PP0P_}]
eco_connect $idle B {u_capture/capturing}
eco_connect $idle Y eco_capture_idle

set busy_abort [eco_spare spare_19_6 sg13g2_a21oi_1]
eco_connect $busy_abort A1 eco_write_abort_n
eco_connect $busy_abort A2 eco_write_abort_n
eco_connect $busy_abort B1 eco_capture_idle
eco_connect $busy_abort Y eco_busy_abort

# the override terms
eco_clear_mux {u_capture/armed$_DFFE_PP0P_} spare_24_7 eco_write_abort
eco_clear_mux {sts_busy$_DFFE_PP0P_} spare_19_7 eco_busy_abort
eco_clear_mux {u_capture/capturing$_DFFE_PP0P_} spare_7_7 eco_write_abort_rover
