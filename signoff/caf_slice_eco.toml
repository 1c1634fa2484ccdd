include = ["signoff/caf_slice.limits.toml", "signoff/caf_slice.sources.toml"]
design = "designs/caf_slice_eco.json"

[files]
synth = "build/eco/caf_slice/1_synth.v"
def = "build/eco/caf_slice/final.def"
gds = "build/eco/caf_slice/final.gds"

# the peak workload: the batch on all four slices, with the channelizer running
[power]
from_ns = "batch_start_ns"
to_ns = "batch_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/caf_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caf_slice/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/caf_slice/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the top's memories, for the top's testbench that tests the slice where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# registered ports, 40% of the period on the slice side
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ch_*", "cfg_*", "cmd_*", "sts_*", "ref_*", "res_*", "bist_*", "scan_in*", "scan_out*"]
input_pct = [0, 60]
output_pct = [0, 60]

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion, released through the slice's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode passes the raw reset to every register, and the tester holds it inactive while shifting"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the slice configuration registers are at most 16 bits wide, and the port carries the full register-file word"

[frozen]
start = "build/caf_slice/final.def"
keep = ["base_layers", "pins", "outline", "netlist"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "the abort is wired from the spare cells in metal alone, on Metal1 to Metal4 and Via1 to Via3 (Metal1 only as the pads of new Via1 cuts inside cell pins), with the Release 1.1 cells, pins and outline unchanged"
# the used spares, each by the net that it now drives, and the cells whose input
# an override term now drives; the ECO record gives their function
except = [
  "spare_7_7",  # drives eco_u_capture_capturing_d
  "spare_12_2",  # drives eco_write_abort_rover
  "spare_19_5",  # drives eco_capture_idle
  "spare_19_6",  # drives eco_busy_abort
  "spare_19_7",  # drives eco_sts_busy_d
  "spare_24_0",  # drives eco_write_abort_n
  "spare_24_2",  # drives eco_write_abort_south
  "spare_24_3",  # drives eco_address_low_ones_n
  "spare_24_4",  # drives eco_write_high_zero_n
  "spare_24_5",  # drives eco_address_high_zero
  "spare_24_6",  # drives eco_write_abort
  "spare_24_7",  # drives eco_u_capture_armed_d
  "sts_busy$_DFFE_PP0P_",  # input from an override term
  "u_capture.armed$_DFFE_PP0P_",  # input from an override term
  "u_capture.capturing$_DFFE_PP0P_",  # input from an override term
]
