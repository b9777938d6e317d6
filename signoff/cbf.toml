# ------------------------------------------------------------------
# cbf.toml  Sign-off configuration of the cbf block
# ------------------------------------------------------------------

include = "signoff/cbf.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/cbf_top.v"
def   = "build/flow/def/6_final.def"
gds   = "build/flow/results/asap7/cbf/base/6_final.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cbf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cbf_shift.sdc"]

# ==================================================================
# Macros
# ==================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops after the floorplan and are stitched after global placement"

# ==================================================================
# Crossings
# ==================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "compute reset, asserted asynchronously and synchronized into clk by cbf_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.rst"]
reason = "compute reset seen in hclk through cbf_sync, to clear the hclk ends of the crossings"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_reset_sync.hrst_clk_sync.sync_stage1"]
reason = "fabric reset seen in clk through cbf_sync, to clear the clk ends of the crossings"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.request", "u_config_crossing.acknowledge",
          "u_event_crossing.request", "u_event_crossing.acknowledge"]
reason = "four-phase request and acknowledge of the configuration and event transfers"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.hold_codebook", "u_config_crossing.hold_offset"]
reason = "configuration held in hclk while the synchronized request loads it into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_event_crossing.hold_events"]
reason = "events held in clk while the synchronized request loads them into hclk"
