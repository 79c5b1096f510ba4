# ===========================================================================
# sandperch_mf.toml : sign-off configuration of the flat block
# ===========================================================================

include = ["signoff/sandperch_mf.limits.toml", "signoff/sandperch_mf.power.toml"]
design  = "design.json"
patience = 3

# The flow variant whose results are judged (make's FLOW_VARIANT)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/sandperch_mf/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/sandperch_mf/$variant/6_final.odb"
gds   = "build/flow/results/asap7/sandperch_mf/$variant/6_final.gds"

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

# Queue fill bench
# It binds a checker to every clock gate, which the top-level testbench may
# not do, so it counts for coverage and mutants only.
[[extra_bench]]
top      = "queue_fill_tb"
files    = ["tests/queue_fill/gate_phase_check.sv", "tests/queue_fill/queue_fill_tb.sv"]
plusargs = ["+seed=1"]

# Constant outputs
# Bits 63 to 50 of a sequence record are zero by the record format
# (interface, section 3.1), so synthesis ties those outputs low.
[[allow]]
what   = "constant_output"
names  = ["seq_tdata[50]", "seq_tdata[51]", "seq_tdata[52]", "seq_tdata[53]", "seq_tdata[54]", "seq_tdata[55]", "seq_tdata[56]", "seq_tdata[57]", "seq_tdata[58]", "seq_tdata[59]", "seq_tdata[60]", "seq_tdata[61]", "seq_tdata[62]", "seq_tdata[63]"]
reason = "bits 63 to 50 of the sequence record are defined as zero by the interface's record format"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched into eight chains after global placement"

# Scan ports in function
# scan_en is held low and the chains are idle, so the scan ports take the
# north edge's register-port budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Port budgets in scan shift
# The specification fixes the functional budgets only. In shift the scan ports
# get 40% of the 10 ns period, and the functional ports keep their budgets.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "seq_*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "lit_*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 0.50]
