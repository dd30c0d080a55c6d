# ======================================================================
# sor_slice.shift.sdc : slice constraints, scan shift mode
# ======================================================================

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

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

# The banks have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
# A timing view is written without a driver on clk, because the view
# would carry that cell's delay in every arc.
if {[info exists ::timing_view] && $::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port, 30% of the shift period
set clocked_in [get_ports {vin*_valid vin*_data[*] head_tag[*] low_water[*] quiesce drain_pop
                           drain_first drain_last drain_slot[*] evt_credit cmd_valid cmd_op[*]
                           cmd_tag[*] cmd_slot[*] spill_credit bist_start scan_in[*]}]
set_input_delay  {*}$core -max 3000 $clocked_in
set_input_delay  {*}$core -min    0 $clocked_in
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min    0 [all_outputs]

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------
# rst_n asserts asynchronously and is registered again inside the slice,
# so it is bounded to one period of the clock that registers it, here the
# 10 ns shift clock, and has no hold check. (The functional mode's 943 ps
# bound, taken over with the shift mode's 3 ns output budget, asked the
# path from rst_n to vin0_ready for -2,057 ps.) Its input
# delay only names the clock that registers it, without the reference
# pin of the port budgets: the bound ignores clock latency at the capture
# end, so a launch at the mean clock arrival would shorten the path from
# rst_n to vin0_ready and vin1_ready by that arrival (279 ps at SS).
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
