# ============================================================================
# rdoq.toml : sign-off configuration of the rdoq block
# ============================================================================

include = ["signoff/rdoq.limits.toml", "signoff/rdoq.sources.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rdoq/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/rdoq/base/6_final.odb"
gds   = "build/flow/results/asap7/rdoq/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rdoq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdoq_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/cells/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/cells/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"
