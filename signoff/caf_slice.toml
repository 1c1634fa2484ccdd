include = "signoff/caf_slice.limits.toml"
design = "designs/caf_slice.json"

[files]
synth = "build/caf_slice/1_synth.v"
def = "build/caf_slice/final.def"
gds = "build/caf_slice/final.gds"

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
