# ======================================================================
# leaf_trial_tail.tcl : trial of slower clock leaves in the flat clock
# check's session (appended by leaf_trial.sh; not part of the build)
# ======================================================================
# With LIMITS, each limit in turn (from all-SLVT leaves): every top leaf
# whose earliest flip-flop (late arrival) lies more than the limit before
# the top flip-flops' mean takes the next slower flavour, two rounds. With
# SWAPS, a file of "instance master" lines is applied as it stands.
# Prints the skew across the hierarchy as checks/clock_tree.tcl takes it.

set everyone [dict create]
foreach flop $flops { dict set everyone $flop 1 }
proc skew_figure {} {
  global everyone late early root
  lassign [worst_pair $everyone] skew late_pin early_pin
  set port [dict get $late $root]
  return [format "skew %.2f late %s %.2f early %s %.2f" $skew \
    [get_full_name $late_pin] [expr {[dict get $late $late_pin] - $port}] \
    [get_full_name $early_pin] [expr {[dict get $early $early_pin] - $port}]]
}
puts "BASE [skew_figure]"

set leaf_sinks [dict create]
foreach flop $flops {
  if {[string match u_slice* [get_full_name $flop]]} continue
  dict lappend leaf_sinks [get_full_name [dict get $parent $flop]] $flop
}
proc leaf_min {sinks} {
  return [tcl::mathfunc::min {*}[lmap sink $sinks {get_property $sink arrival_max_rise}]]
}
proc top_mean {} {
  global leaf_sinks
  set all {}
  dict for {pin sinks} $leaf_sinks { foreach sink $sinks { lappend all [get_property $sink arrival_max_rise] } }
  return [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
}

if {[info exists ::env(SWAPS)]} {
  set handle [open $::env(SWAPS)]
  set count 0
  foreach line [split [string trim [read $handle]] \n] {
    if {[string match #* $line]} continue
    lassign $line inst master
    replace_cell [get_cells $inst] [get_lib_cells */$master]
    incr count
  }
  close $handle
  recompute
  puts "SWAPS $count [skew_figure]"
}

if {[info exists ::env(LIMITS)]} {
  set changed {}
  foreach limit $::env(LIMITS) {
    dict for {inst master} $changed {
      regexp {^(.*_ASAP7_75t_)} $master -> base
      replace_cell [get_cells $inst] [get_lib_cells */${base}SL]
    }
    set changed {}
    recompute
    set floor [expr {[top_mean] - $limit}]
    foreach round {1 2} {
      dict for {pin sinks} $leaf_sinks {
        if {[leaf_min $sinks] >= $floor} continue
        set inst [get_cells -of_objects [get_pins $pin]]
        regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_property $inst ref_name] -> base flavour
        set slower [dict get {SL L L R R R} $flavour]
        if {$slower eq $flavour} continue
        replace_cell $inst [get_lib_cells */${base}$slower]
        dict set changed [get_full_name $inst] ${base}$slower
      }
      recompute
    }
    set slew 0
    dict for {inst master} $changed {
      foreach sink [dict get $leaf_sinks $inst/Y] { set slew [expr {max($slew, [get_property $sink slew_max])}] }
    }
    puts [format "LIMIT %s changed %d %s changed-leaf slew max %.1f top mean %.2f" $limit \
      [dict size $changed] [skew_figure] $slew [top_mean]]
  }
}
