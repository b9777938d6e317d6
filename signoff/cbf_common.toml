# ------------------------------------------------------------------
# cbf_common.toml  Modes, macros, scan and crossings of every configuration
# ------------------------------------------------------------------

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
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops after the floorplan and are stitched after global placement"

# ==================================================================
# Register block ports that carry no register bit
# ==================================================================

# Only 32-bit word accesses are decoded, so the byte address bits and
# the sequential bit of htrans are not read, and write data reaches only
# CONFIG [1:0] and [25:16] and the interrupt bits [3:0].
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
          "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
          "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
          "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word accesses only, and no register holds these write data bits"

# No register and no bit of the ID value drives these read data bits.
# The slave has zero wait states and always answers OKAY.
[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[6]", "ahb_hrdata[7]", "ahb_hrdata[8]", "ahb_hrdata[11]",
          "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[15]", "ahb_hrdata[26]",
          "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]",
          "ahb_hreadyout", "ahb_hresp"]
reason = "read data bits that are 0 in every register and in the ID, and the fixed ready and OKAY response"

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
