# ------------------------------------------------------------------
# cbf.toml  Sign-off configuration of the cbf block
# ------------------------------------------------------------------

include = "signoff/cbf.limits.toml"
design  = "design.json"

# A run on another build folder: -D flow=FOLDER -D synth=FOLDER
[vars]
flow  = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/cbf_top.v"
def   = "$flow/def/6_final.def"
gds   = "$flow/results/asap7/cbf/base/6_final.gds"

# ==================================================================
# Power and static drop
# ==================================================================

# The workload run streams back-to-back soundings at the period of the
# functional constraints.
#
# Supply comes in through bumps of 16 um pads, each rail on a 50 um grid
# and the two grids offset by 25 um in x and y. Each bump feeds the M9
# straps of its rail that run under its pad, at three points 5 um apart.
# The points follow the straps of flow/pdn.tcl, VSS at 3.16 um and VDD at
# 5.76 um from the die edge and every 10.8 um on, and must move with them.
[power]
workload = "test=workload"
mode     = "func"
sources.VDD = [
    ["M9",  16.56,  40.0], ["M9",  16.56,  45.0], ["M9",  16.56,  50.0], ["M9",  27.36,  40.0], ["M9",  27.36,  45.0], ["M9",  27.36,  50.0],
    ["M9",  70.56,  40.0], ["M9",  70.56,  45.0], ["M9",  70.56,  50.0],
    ["M9", 113.76,  40.0], ["M9", 113.76,  45.0], ["M9", 113.76,  50.0], ["M9", 124.56,  40.0], ["M9", 124.56,  45.0], ["M9", 124.56,  50.0],
    ["M9", 167.76,  40.0], ["M9", 167.76,  45.0], ["M9", 167.76,  50.0],
    ["M9",  16.56,  90.0], ["M9",  16.56,  95.0], ["M9",  16.56, 100.0], ["M9",  27.36,  90.0], ["M9",  27.36,  95.0], ["M9",  27.36, 100.0],
    ["M9",  70.56,  90.0], ["M9",  70.56,  95.0], ["M9",  70.56, 100.0],
    ["M9", 113.76,  90.0], ["M9", 113.76,  95.0], ["M9", 113.76, 100.0], ["M9", 124.56,  90.0], ["M9", 124.56,  95.0], ["M9", 124.56, 100.0],
    ["M9", 167.76,  90.0], ["M9", 167.76,  95.0], ["M9", 167.76, 100.0],
]
sources.VSS = [
    ["M9",  46.36,  15.0], ["M9",  46.36,  20.0], ["M9",  46.36,  25.0],
    ["M9",  89.56,  15.0], ["M9",  89.56,  20.0], ["M9",  89.56,  25.0], ["M9", 100.36,  15.0], ["M9", 100.36,  20.0], ["M9", 100.36,  25.0],
    ["M9", 143.56,  15.0], ["M9", 143.56,  20.0], ["M9", 143.56,  25.0],
    ["M9",  46.36,  65.0], ["M9",  46.36,  70.0], ["M9",  46.36,  75.0],
    ["M9",  89.56,  65.0], ["M9",  89.56,  70.0], ["M9",  89.56,  75.0], ["M9", 100.36,  65.0], ["M9", 100.36,  70.0], ["M9", 100.36,  75.0],
    ["M9", 143.56,  65.0], ["M9", 143.56,  70.0], ["M9", 143.56,  75.0],
    ["M9",  46.36, 115.0], ["M9",  46.36, 120.0], ["M9",  46.36, 125.0],
    ["M9",  89.56, 115.0], ["M9",  89.56, 120.0], ["M9",  89.56, 125.0], ["M9", 100.36, 115.0], ["M9", 100.36, 120.0], ["M9", 100.36, 125.0],
    ["M9", 143.56, 115.0], ["M9", 143.56, 120.0], ["M9", 143.56, 125.0],
]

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

# ==================================================================
# Outline fixed at RTL freeze
# ==================================================================

# Die 192.348 x 129.330 um, core 188.028 x 125.010 um (flow/config.mk).
# The die-area goal stands in the limits.
[[goal]]
figure = "core_area_um2"
max    = 23506

# ==================================================================
# Hand-off views
# ==================================================================

# make handoff-views rebuilds them from the routed database before the
# sign-off run, and make views copies them here.
[[rebuilt]]
committed = "views/cbf_top.lef"
built     = "build/handoff/lef/cbf_top.lef"

[[rebuilt]]
committed = "views/cbf_top_*.lib"
built     = "build/handoff/lib/cbf_top_*.lib"
