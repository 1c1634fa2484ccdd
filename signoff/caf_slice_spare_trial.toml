# a trial change in metal alone on a spare cell of the slice, judged against the final slice
include = "signoff/caf_slice.limits.toml"
design = "designs/caf_slice.json"

[files]
synth = "build/caf_slice/1_synth.v"
def = "build/spare_trial/caf_slice.def"
gds = "build/caf_slice/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[frozen]
start = "build/caf_slice/final.def"
keep = ["base_layers"]
reason = "a spare inverter is wired in by metal alone, so every cell and base layer stays as it was"
