# ======================================================================
# sor_top.shift.sdc : top constraints, scan shift mode
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Shift mode: test logic selected.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry twice the derate.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
# A timing view is written without a driver on the clock ports, because
# the view would carry that cell's delay in every arc.
if {[info exists ::timing_view] && $::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets, 30% of the shift period
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Core clock ports
set core_in  {vin*_valid vin*_data[*] cap_ready mem_req_ready mem_rsp_valid mem_rsp_data[*]}
set core_out {vin*_ready cap_valid cap_data[*] cap_keep[*] mem_req_valid mem_req_write
              mem_req_addr[*] mem_req_data[*] mem_rsp_ready}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend core_in  "scan_in\[$bit\]"
  lappend core_out "scan_out\[$bit\]"
}
set_input_delay  {*}$core -max 3000 [get_ports $core_in]
set_input_delay  {*}$core -min    0 [get_ports $core_in]
set_output_delay {*}$core -max 3000 [get_ports $core_out]
set_output_delay {*}$core -min    0 [get_ports $core_out]

# Register clock ports
set register_in  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[48]}
set register_out {cfg_ack cfg_err cfg_rdata[*] scan_out[48]}
set_input_delay  {*}$register -max 3000 [get_ports $register_in]
set_input_delay  {*}$register -min    0 [get_ports $register_in]
set_output_delay {*}$register -max 3000 [get_ports $register_out]
set_output_delay {*}$register -min    0 [get_ports $register_out]

# ----------------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------------
# The register handshake holds address and data while the request and
# acknowledge pass through synchronizers, so each crossing path is bounded
# to one core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Both resets assert asynchronously and are released through their own
# synchronizers, so they are bounded to one core period and have no hold check.
# Their input delays only name the clock of each synchronizer.
# They carry no reference pin, since the bound ignores clock latency at
# the capture end.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
