include = "signoff/kluang_caf.limits.toml"
design = "designs/kluang_caf_eco.json"
# 5 covers the 85 s that the slowest mutant proof to end (mark_done) takes by hand, and the others stay undecided at 300 s to 900 s
# the sign-off command keeps its mutant proofs at 20 s whatever the value, so this adds no run time there and only lengthens other tools' time-outs
patience = 5

[files]
# the 1.1 synthesized netlist with the change's edits, since the patched RTL's own
# synthesis maps the multipliers anew and leaves their product registers undecided
synth = "build/eco/kluang_caf/1_synth_patched.v"
def = "build/eco/kluang_caf/final.def"
gds = "build/eco/kluang_caf/final.gds"

# the peak workload: the batch on all four slices, with the channelizer running
[power]
from_ns = "batch_start_ns"
to_ns = "batch_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/kluang_caf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kluang_caf/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kluang_caf/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "caf_slice"
lef = "build/eco/caf_slice/views/caf_slice.lef"
gds = "build/eco/caf_slice/final.gds"
lib = { slow = "build/eco/caf_slice/views/caf_slice_slow.lib", typical = "build/eco/caf_slice/views/caf_slice_typ.lib", fast = "build/eco/caf_slice/views/caf_slice_fast.lib" }

# asynchronous resets
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_slice*.rst_core_n"]
modes = ["func", "bist"]
reason = "each slice releases rst_core_n through its own reset synchronizer, checked in the slice's sign-off"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_adc_n", "trst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n", "rst_adc_n", "trst_n"]
modes = ["shift"]
reason = "test_mode passes each raw reset to its domain's registers, and the tester holds it inactive while shifting"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_channelizer*u_adc_cdc*write_gray*", "u_channelizer*u_adc_cdc*read_gray*"]
reason = "Gray-coded FIFO pointers, bounded below one clk_core period"

[[crossing]]
scheme = "synchroniser"
from = ["u_channelizer*u_adc_cdc*overflow_toggle", "u_ahb_bridge*request", "u_ahb_bridge*acknowledge", "u_jtag_tap*update_toggle"]
reason = "toggles that change at most once per handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr*irq_core"]
reason = "interrupt level from a core register"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl*signature", "u_mbist_ctrl*sig_sel", "u_mbist_ctrl*fail", "u_mbist_ctrl*done"]
reason = "MBIST status bits, held in the core domain while the TAP samples them"

[[crossing]]
scheme = "qualified"
from = ["u_channelizer*u_adc_cdc*g_entry*value"]
reason = "FIFO entries, written before the write pointer that exposes them"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge*held_*"]
reason = "request fields, held from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge*response_*"]
reason = "response, held from the acknowledge toggle until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap*update_start", "u_jtag_tap*update_select", "u_jtag_tap*update_sig_sel"]
reason = "MBIST register fields, held from the update toggle until the next Update-DR"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "bist"]
reason = "the slice chains take scan_in only with scan_en high, which only the shift mode has"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave serves every beat alone and ignores protection and locking, and htrans[1] alone tells a transfer from IDLE or BUSY"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[frozen]
start = "build/kluang_caf/final.def"
keep = ["base_layers", "pins", "outline", "netlist"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "the abort is wired from the spare cells in metal alone, on Metal1 to Metal4 and Via1 to Via3 (Metal1 only as the pads of new Via1 cuts inside cell pins), with the Release 1.1 cells, pins and outline unchanged"
# the used spares, each by the net that it now drives, and the cells whose input
# an override term now drives; the ECO record gives their function
except = [
  "spare_8_0",  # drives eco_u_channelizer_u_out_mark_left_1_d_n
  "spare_8_1",  # drives eco_u_channelizer_u_out_mark_left_2_d_n
  "spare_8_4",  # drives eco_u_channelizer_u_out_mark_left_3_d_n
  "spare_8_6",  # drives eco_u_channelizer_u_out_mark_left_1_d
  "spare_8_7",  # drives eco_u_channelizer_u_out_mark_left_2_d
  "spare_8_8",  # drives eco_u_channelizer_u_out_mark_left_3_d
  "spare_8_9",  # drives eco_u_channelizer_u_out_pending_d
  "spare_11_2",  # drives eco_abort_marks
  "spare_15_1",  # drives eco_u_batch_seq_capture_busy_d_n
  "spare_15_4",  # drives eco_u_batch_seq_capture_error_d_n
  "spare_15_7",  # drives eco_u_batch_seq_capture_busy_d
  "spare_15_8",  # drives eco_u_batch_seq_capture_error_d
  "spare_15_9",  # drives eco_u_batch_seq_capture_valid_d
  "spare_16_0",  # drives eco_u_batch_seq_state_0_d_n
  "spare_16_1",  # drives eco_u_batch_seq_state_1_d_n
  "spare_16_2",  # drives eco_abort_state
  "spare_16_3",  # drives eco_abort_slices
  "spare_16_4",  # drives eco_u_batch_seq_state_2_d_n
  "spare_16_6",  # drives eco_u_batch_seq_state_0_d
  "spare_16_7",  # drives eco_u_batch_seq_state_1_d
  "spare_16_8",  # drives eco_u_batch_seq_state_2_d
  "spare_16_9",  # drives eco_u_batch_seq_cfg_we_2_d
  "spare_17_0",  # drives eco_u_batch_seq_cfg_we_1_d
  "spare_17_1",  # drives eco_u_batch_seq_cfg_we_3_d
  "spare_17_4",  # drives eco_u_batch_seq_cfg_addr_1_d
  "spare_17_6",  # drives eco_u_batch_seq_cfg_we_1_d_n
  "spare_17_7",  # drives eco_u_batch_seq_cfg_we_3_d_n
  "spare_17_8",  # drives eco_u_batch_seq_cfg_addr_1_d_n
  "spare_17_9",  # drives eco_u_batch_seq_cfg_we_0_d
  "spare_18_9",  # drives eco_u_batch_seq_cfg_addr_0_d
  "spare_28_0",  # drives eco_u_batch_seq_state_3_d_n
  "spare_28_1",  # drives eco_u_batch_seq_cmd_capture_d_n
  "spare_28_6",  # drives eco_u_batch_seq_state_3_d
  "spare_28_7",  # drives eco_u_batch_seq_cmd_capture_d
  "spare_28_9",  # drives eco_u_batch_seq_capture_done_d
  "spare_29_0",  # drives eco_capture_idle
  "spare_29_2",  # drives eco_abort_capture
  "spare_29_3",  # drives eco_abort_west
  "spare_29_4",  # drives eco_command_abort_n
  "spare_29_6",  # drives eco_abort
  "spare_29_9",  # drives eco_rebuffer5761_d
  "rebuffer5761",  # input from an override term
  "u_batch_seq.capture_busy$_DFFE_PP0P_",  # input from an override term
  "u_batch_seq.capture_done$_DFF_PP0_",  # input from an override term
  "u_batch_seq.capture_error$_DFF_PP0_",  # input from an override term
  "u_batch_seq.capture_valid$_DFFE_PP0P_",  # input from an override term
  "u_batch_seq.cfg_addr[0]$_DFFE_PP0P_",  # input from an override term
  "u_batch_seq.cfg_addr[1]$_DFFE_PP0P_",  # input from an override term
  "u_batch_seq.cfg_we[0]$_DFF_PP0_",  # input from an override term
  "u_batch_seq.cfg_we[1]$_DFF_PP0_",  # input from an override term
  "u_batch_seq.cfg_we[2]$_DFF_PP0_",  # input from an override term
  "u_batch_seq.cfg_we[3]$_DFF_PP0_",  # input from an override term
  "u_batch_seq.cmd_capture$_DFF_PP0_",  # input from an override term
  "u_batch_seq.state[0]$_DFFE_PP0P_",  # input from an override term
  "u_batch_seq.state[1]$_DFFE_PP0P_",  # input from an override term
  "u_batch_seq.state[2]$_DFFE_PP0P_",  # input from an override term
  "u_batch_seq.state[3]$_DFFE_PP0P_",  # input from an override term
  "u_channelizer.u_out.mark_left[1]$_DFFE_PP0P_",  # input from an override term
  "u_channelizer.u_out.mark_left[2]$_DFFE_PP0P_",  # input from an override term
  "u_channelizer.u_out.mark_left[3]$_DFFE_PP0P_",  # input from an override term
  "u_channelizer.u_out.pending$_DFF_PP0_",  # input from an override term
]
