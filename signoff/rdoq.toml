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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request", "u_regs.core_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer (specification, section 4)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.stage1"]
reason = "core reset pin, asserted asynchronously and released through a two-flop synchronizer (interface, section 6)"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset.u_sync.stage1"]
reason = "configuration reset pin, asserted asynchronously and released through a two-flop synchronizer (interface, section 6)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata"]
to     = ["u_regs.access_addr", "u_regs.access_write", "u_regs.access_wdata"]
reason = "address and write data held from the request until the acknowledge returns, sampled in the core domain under the synchronized request (interface, section 5.1)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
to     = ["u_regs.reg_rdata"]
reason = "read data held in the core domain until the request falls, sampled in the configuration domain under the synchronized acknowledge (interface, section 5.1)"
