# the top's abort: CMD.ABORT during a capture, decoded beside the command
# decode (cluster 29), ends the capture in the batch sequencer (15, 16, 28),
# writes address 3 to the slices (16, 17, 18) and clears the mark request
# (29) and the channel output's marks (8)

# abort = command_write and req_wdata[2] and capture_busy, decoded in
# cluster 29 beside the buffer of command_write (net6369, a register write
# to index 2, which is _03846_ before repair), so that no spare drives a long
# wire before the fan-out
set command_abort [eco_spare spare_29_4 sg13g2_nand2_1]
eco_connect $command_abort A [eco_first net6369 _03846_]
eco_connect $command_abort B [eco_q_net {u_ahb_bridge/held_wdata[2]$_DFF_PP0_}]
eco_connect $command_abort Y eco_command_abort_n

set capture_idle [eco_spare spare_29_0 sg13g2_inv_2]
eco_connect $capture_idle A [eco_q_net {u_batch_seq/capture_busy$_DFFE_PP0P_}]
eco_connect $capture_idle Y eco_capture_idle

set abort [eco_spare spare_29_6 sg13g2_nor2_1]
eco_connect $abort A eco_command_abort_n
eco_connect $abort B eco_capture_idle
eco_connect $abort Y eco_abort

# one buffer for each group of terms, eight loads at most
foreach {spare net} {spare_29_2 eco_abort_capture spare_16_2 eco_abort_state spare_16_3 eco_abort_slices spare_29_3 eco_abort_west} {
  set buffer [eco_spare $spare sg13g2_buf_2]
  eco_connect $buffer A eco_abort
  eco_connect $buffer X $net
}

# 1,600 um west to the channel output, through a buffer half way
set marks [eco_spare spare_11_2 sg13g2_buf_2]
eco_connect $marks A eco_abort_west
eco_connect $marks X eco_abort_marks

# capture status, cleared
eco_clear_mux {u_batch_seq/capture_valid$_DFFE_PP0P_} spare_15_9 eco_abort_capture
eco_clear_gates {u_batch_seq/capture_busy$_DFFE_PP0P_} spare_15_1 spare_15_7 eco_abort_capture
eco_clear_gates {u_batch_seq/capture_error$_DFF_PP0_} spare_15_4 spare_15_8 eco_abort_capture
eco_clear_mux {u_batch_seq/capture_done$_DFF_PP0_} spare_28_9 eco_abort_capture
eco_clear_gates {u_batch_seq/cmd_capture$_DFF_PP0_} spare_28_1 spare_28_7 eco_abort_capture

# sequencer state, back to IDLE (0)
eco_clear_gates {u_batch_seq/state[0]$_DFFE_PP0P_} spare_16_0 spare_16_6 eco_abort_state
eco_clear_gates {u_batch_seq/state[1]$_DFFE_PP0P_} spare_16_1 spare_16_7 eco_abort_state
eco_clear_gates {u_batch_seq/state[2]$_DFFE_PP0P_} spare_16_4 spare_16_8 eco_abort_state
eco_clear_gates {u_batch_seq/state[3]$_DFFE_PP0P_} spare_28_0 spare_28_6 eco_abort_capture

# mark_req's D net runs 1,600 um on Metal5 from the sequencer to the
# register beside the channel output, so the term goes ahead of the two
# buffers that drive it, where the net is short and below Metal5 (the
# synthesized netlist has no such buffers)
eco_clear_mux [eco_first {rebuffer5761 A} {u_batch_seq/mark_req$_DFF_PP0_ D}] spare_29_9 eco_abort_capture

# every slice gets a write to address 3
eco_set_mux {u_batch_seq/cfg_we[2]$_DFF_PP0_} spare_16_9 eco_abort_state
eco_set_mux {u_batch_seq/cfg_we[0]$_DFF_PP0_} spare_17_9 eco_abort_slices
eco_set_gates {u_batch_seq/cfg_we[1]$_DFF_PP0_} spare_17_6 spare_17_0 eco_abort_slices
eco_set_gates {u_batch_seq/cfg_we[3]$_DFF_PP0_} spare_17_7 spare_17_1 eco_abort_slices
eco_set_gates {u_batch_seq/cfg_addr[1]$_DFFE_PP0P_} spare_17_8 spare_17_4 eco_abort_slices
eco_set_mux {u_batch_seq/cfg_addr[0]$_DFFE_PP0P_} spare_18_9 eco_abort_slices

# the channel output's marks, cleared
eco_clear_mux {u_channelizer/u_out/pending$_DFF_PP0_} spare_8_9 eco_abort_marks
eco_clear_gates {u_channelizer/u_out/mark_left[1]$_DFFE_PP0P_} spare_8_0 spare_8_6 eco_abort_marks
eco_clear_gates {u_channelizer/u_out/mark_left[2]$_DFFE_PP0P_} spare_8_1 spare_8_7 eco_abort_marks
eco_clear_gates {u_channelizer/u_out/mark_left[3]$_DFFE_PP0P_} spare_8_4 spare_8_8 eco_abort_marks
