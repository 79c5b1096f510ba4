# ===========================================================================
# sandperch_mf.toml : sign-off configuration of the flat block
# ===========================================================================

include = "signoff/sandperch_mf.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/sandperch_mf/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/sandperch_mf/base/6_final.odb"
gds   = "build/flow/results/asap7/sandperch_mf/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sandperch_mf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sandperch_mf_shift.sdc"]

# Macros and their simulation models
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched into eight chains after global placement"
