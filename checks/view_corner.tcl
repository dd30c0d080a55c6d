# ======================================================================
# view_corner.tcl : slack across the slice boundary, one mode and corner
# ======================================================================

# SIDE flat links both netlists with their extractions; SIDE views times
# the top on the slice's timing view of the mode and corner.
set mode   $::env(MODE)
set corner $::env(CORNER)
set side   $::env(SIDE)
set label  "views $mode $corner $side"
if {$side eq "views"} {
  set ::env(SLICE_VIEW) $::env(SLICE_VIEW_DIR)/sor_slice_${mode}_$corner.lib
  if {![file readable $::env(SLICE_VIEW)]} { error "$::env(SLICE_VIEW) can't be read" }
} elseif {$side ne "flat"} {
  error "SIDE: flat or views, not $side"
}
source checks/flat_design.tcl

# ----------------------------------------------------------------------
# Boundary pins
# ----------------------------------------------------------------------
# Data pins of every slice. clk is left out, since its paths are the
# clock's, and so are the supply pins, which the timing view lists as
# inputs. The flat netlist's pins are hierarchical.
set inputs {}
set outputs {}
foreach slice $slices {
  foreach pin [get_pins [get_full_name $slice]/*] {
    set direction [get_property $pin direction]
    if {[get_property $pin name] in {clk VDD VSS}} continue
    if {$direction eq "input"} { lappend inputs $pin }
    if {$direction eq "output"} { lappend outputs $pin }
  }
}
puts "$label pins [llength $inputs] [llength $outputs]"
if {![llength $inputs] || ![llength $outputs]} { error "no data pin on the slices" }

# Paths into a slice start at a register or macro of either level, or at
# a top input; paths out of a slice end at one, or at a top output.
# Through paths cross a slice without a register.
set categories [list \
  into_reg  [list -from [all_registers -clock_pins] -through $inputs] \
  into_port [list -from [all_inputs] -through $inputs] \
  out_reg   [list -through $outputs -to [all_registers -data_pins]] \
  out_port  [list -through $outputs -to [all_outputs]] \
  through   [list -through $inputs -through $outputs]]

# ----------------------------------------------------------------------
# Worst slack of each kind of path
# ----------------------------------------------------------------------
# Prints one line a figure: derates, category, check, slack in ps (or
# none), startpoint and endpoint. Each worst path is reported too.
proc boundary_slack {derates} {
  global label categories reports mode corner side
  foreach {category arguments} $categories {
    foreach {path_delay check} {max setup min hold} {
      set ends [find_timing_paths {*}$arguments -path_delay $path_delay \
        -group_path_count 1 -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
      }
      if {$worst eq ""} {
        puts "$label $derates $category $check none"
        continue
      }
      set start [get_full_name [[[$worst path] start_path] pin]]
      set finish [get_full_name [$worst pin]]
      puts [format "%s %s %s %s %.1f %s %s" $label $derates $category $check \
        [sta::time_sta_ui [$worst slack]] $start $finish]
      report_checks {*}$arguments -path_delay $path_delay -digits 1 -format full_clock_expanded -fields {slew cap} \
        > $reports/$mode.$corner.$side.$derates.$category.$check.rpt
    }
  }
}

# Clock arrival in ps at each port budget's reference register, late
# and early. The two sides choose their own (the flat side's mean
# counts the slices' registers), which moves the port paths' slack.
proc reference_arrivals {derates} {
  global label
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock name
    puts [format "%s %s reference %s %.1f %.1f %s" $label $derates $clock \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $name]
  }
}

reference_arrivals derated
boundary_slack derated

# The same without derates, which the timing view does not carry in its
# checks (write_timing_model sets them aside).
unset_timing_derate
reference_arrivals plain
boundary_slack plain
puts "$label done"
