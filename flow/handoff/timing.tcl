# ======================================================================
# timing.tcl : timing reports of a routed level, one mode and corner
# ======================================================================

source flow/handoff/setup.tcl

# One corner a session, as sign-off times each corner.
set mode   $::env(MODE)
set corner $::env(CORNER)
set scene  [string tolower $corner]

read_db $build_dir/final.odb
read_timing_views $macros [handoff_macro_libs $mode] [list $scene $corner]
set_parasitic_layers
set ::clock_tree_built 1
read_mode_constraints constraints/$design.$mode.sdc
read_spef -corner $scene $handoff/spef/$corner.spef

# The mode's constraints with the port budgets' reference registers
# resolved, from the slow corner's session.
if {$corner eq "SS"} {
  file mkdir $handoff/sdc
  write_sdc -digits 4 $handoff/sdc/$design.$mode.sdc
}

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------
file mkdir $handoff/reports
set stem $handoff/reports/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $stem.hold.rpt

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
report_clock_latency -digits 1 > $stem.clock.rpt
report_clock_skew -setup -digits 1 >> $stem.clock.rpt
report_clock_skew -hold -digits 1 >> $stem.clock.rpt

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
# Clock figures over the flip-flops of each clock, rising edge. The
# clock pins of the memories and of the top's slices are left out.
set handle [open $stem.summary.rpt w]
proc figure {name value} {
  puts $::handle [format "%-6s %-3s %-24s %10s" $::mode $::corner $name $value]
}
foreach {side check} {max setup min hold} {
  figure ${check}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  figure ${check}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  figure ${check}_failing_endpoints [sta::endpoint_violation_count $side]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -clock $name] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $late]} continue
  figure ${name}_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$early]]
  figure ${name}_latency_mean_ps [format %.1f [mean_clock_arrival $name]]
  figure ${name}_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$late]]
  figure ${name}_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
}
figure slew_violations [sta::max_slew_violation_count]
figure capacitance_violations [sta::max_capacitance_violation_count]
close $handle
puts [read [open $stem.summary.rpt]]
