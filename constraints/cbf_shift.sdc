# ------------------------------------------------------------------
# cbf_shift.sdc  Scan shift mode constraints
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==================================================================
# Clocks
# ==================================================================

set clk_period  10000
set hclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ==================================================================
# Mode
# ==================================================================

# Shift mode holds every scan flop on its SI input
set_case_analysis 1 [get_ports scan_en]

# Test mode enables every clock gate
set_case_analysis 1 [get_ports test_mode]

# The spare clock gates open on test_mode as well, but the timer stops a
# clock at a gate whose enable is a constant 0. Their enables are cased
# to 1, which gives the gate's output that test_mode gives it in shift.
set spare_enables [get_pins -quiet {spare_*.gate/ENA}]
if {[llength $spare_enables] > 0} {
    set_case_analysis 1 $spare_enables
}

# ==================================================================
# Derates, drivers and loads
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays get 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==================================================================
# clk ports: PHY stream, MAC stream, scan chains 1 to 7
# ==================================================================

set clk_edge   [at_mean_arrival clk]
set clk_budget [expr {0.4 * $clk_period}]
set clk_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_en test_mode
                        scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
                        scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$clk_edge -max $clk_budget $clk_in
set_input_delay  {*}$clk_edge -min 0           $clk_in
set_output_delay {*}$clk_edge -max $clk_budget $clk_out
set_output_delay {*}$clk_edge -min 0           $clk_out

# ==================================================================
# hclk ports: AHB-Lite, interrupt, scan chain 0
# ==================================================================

set hclk_edge   [at_mean_arrival hclk]
set hclk_budget [expr {0.4 * $hclk_period}]
set hclk_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
                         hresetn scan_in[0]}]
set hclk_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[0]}]

set_input_delay  {*}$hclk_edge -max $hclk_budget $hclk_in
set_input_delay  {*}$hclk_edge -min 0            $hclk_in
set_output_delay {*}$hclk_edge -max $hclk_budget $hclk_out
set_output_delay {*}$hclk_edge -min 0            $hclk_out

# ==================================================================
# Crossings and asynchronous inputs
# ==================================================================

set crossing_bound $clk_period

# clk and hclk stay asynchronous in shift. A path from clk into hclk ends
# on a cbf_sync first stage or on a word that a synchronized handshake
# holds still, so one period bounds it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The same bound from hclk into clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# No hold check between asynchronous clocks, clk into hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# No hold check between asynchronous clocks, hclk into clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn reaches clk only through the first stage of hrst_clk_sync in
# cbf_reset_sync. Its budget outside already takes 40% of hclk, so the
# bound on that stage adds one period.
set_max_delay [expr {$hclk_budget + $crossing_bound}] -ignore_clock_latency \
    -to [get_pins {u_reset_sync.hrst_clk_sync.sync_stage1*/D}]

# rst_n is asserted asynchronously and enters cbf_reset_sync, so the
# crossing bound takes the place of its budget.
set_input_delay {*}$clk_edge -max $clk_budget [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0           [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]

# No hold check on the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
