include = "signoff/kluang_caf.limits.toml"
design = "design.json"
# 5 covers the 85 s that the slowest mutant proof to end (mark_done) takes by hand, and the others stay undecided at 300 s to 900 s
# the sign-off command keeps its mutant proofs at 20 s whatever the value, so this adds no run time there and only lengthens other tools' time-outs
patience = 5

[files]
synth = "build/kluang_caf/1_synth.v"
def = "build/kluang_caf/final.def"
gds = "build/kluang_caf/final.gds"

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
lef = "build/caf_slice/views/caf_slice.lef"
gds = "build/caf_slice/final.gds"
lib = { slow = "build/caf_slice/views/caf_slice_slow.lib", typical = "build/caf_slice/views/caf_slice_typ.lib", fast = "build/caf_slice/views/caf_slice_fast.lib" }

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
reason = "asserted asynchronously in its own domain; every release, and the assertion in each other domain's crossing half, pass a reset synchronizer on that clock"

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
