# ======================================================================
# clock.tcl : sor_top clock trees, slice branch and repair
# ======================================================================

source flow/lib/session.tcl
source flow/lib/finish.tcl
source flow/sor_top/setup.tcl

open_stage $build_dir/place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------
# The builder would put the memories and the slices on one macro tree,
# balanced apart from the registers. The memories are hung on the
# register tree once it is built, and the slices get a branch of their
# own off the trunk.
set memories [block_instances fakeram7*]
set slices   [block_instances sor_slice]
foreach macro [concat $memories $slices] {
  [$macro findITerm clk] disconnect
}

# Each gate drives a subtree of 64 to 256 registers, so the synthesized
# ICGx1 (RVT) is swapped for the ICGx4 in SLVT, as in the slice.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach gate [block_instances ICG*] {
  $gate swapMaster $gate_master
}

# ----------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------
# clk and reg_clk each get their own tree. The builder buffers the wire
# from the port at the southwest corner to its root under the spine.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -repair_clock_nets -dont_use_dummy_load

# Nearest leaf of the ungated register tree for each memory: a tree
# buffer outside the gated trees that drives clock pins
# The ungated tree's buffers are named clkbuf_<level>_<index>..._clk_regs.
# A filter on gated_clk alone let memory refill_b hang on a leaf of the
# gated tree u_memory.data_clk, and sign-off's equivalence check and
# gate-level simulation failed on it (make signoff of commit f45d93d,
# run make_signoff, section 4).
set leaves {}
foreach inst [$block getInsts] {
  if {![regsub {^clkbuf_[0-9_]+(_f_)?} [$inst getName] {} tree] || $tree ne "clk_regs"} continue
  # Only buffers whose loads are all clock pins of registers, so that a
  # memory is not hung on a buffer higher up the tree (one was, 125 ps
  # ahead of the registers' mean).
  set loads 0
  set pure 1
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    incr loads
    if {[[$load getMTerm] getName] ne "CLK"} { set pure 0 }
  }
  if {$loads && $pure} { lappend leaves $inst }
}
foreach memory $memories {
  lassign [pin_center [$memory findITerm clk]] x y
  set nearest ""
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr {abs([microns $leaf_x] - $x) + abs([microns $leaf_y] - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  [$memory findITerm clk] connect [[$nearest findITerm Y] getNet]
  puts "clock: [$memory getName] on [$nearest getName], [format %.1f $distance] um away"
}

# ----------------------------------------------------------------------
# Port buffer
# ----------------------------------------------------------------------
# The port at the southwest corner drove 184 um of wire to the trunk's
# first buffer, 102 ps at SS behind the port's driver. A buffer at the
# port takes that wire.
# The west channel's rows beside the corner are 1.2 um wide, too narrow
# for it, so it stands at the channel's mouth into the gap between the
# western slices, where the wire turns east.
set gap_y [expr {[lindex [[lindex $slices 0] getLocation] 1] + [[[lindex $slices 0] getMaster] getHeight]}]
set gap_y [expr {min($gap_y, [lindex [[lindex $slices 1] getLocation] 1] + [[[lindex $slices 1] getMaster] getHeight])}]
insert_buffer -net clk -buffer_cell BUFx24_ASAP7_75t_SL -buffer_name clkbuf_port -net_name clk_port \
  -location [list 2.5 [expr {[microns $gap_y] + 2.0}]]

# ----------------------------------------------------------------------
# Slice branch
# ----------------------------------------------------------------------
# The builder's trunk runs from the port buffer along the gap between
# the western slices to the spine. The slice branch leaves it at the
# output of its first buffer, whose wire reaches the spine; its own
# buffer stands where that wire ends. Tapped at the port buffer's output
# instead, with repeaters of its own along the gap, the pins arrived
# 92 ps later.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
set trunk_net [$block findNet clk]
foreach step {port first} {
  set trunk_net [[[[lindex [net_loads $trunk_net] 0] getInst] findITerm Y] getNet]
}
lassign [[[lindex [net_loads $trunk_net] 0] getInst] getLocation] root_x root_y
puts "clock: the slice branch taps [$trunk_net getName]"

proc place_buffer {master name x y} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The four slice pins stand at the spine's edges, two at each side. A
# column buffer at the middle height of each side drives the two pins of
# that side. With a leaf buffer beside each pin as a third stage, the
# pins arrived at 294 ps at SS, and the slices' registers, 300 ps behind
# their pin at the latest, came within 1 ps of the insertion limit (run
# top_route, section 8).
set pins {}
foreach slice $slices { lappend pins [pin_center [$slice findITerm clk]] }
set middle_y [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]

set spine_loads [net_loads $trunk_net]

set branch_buffer [place_buffer BUFx24_ASAP7_75t_SL clkbuf_slices [microns $root_x] [microns $root_y]]
set branch [odb::dbNet_create $block clk_slices]
[$branch_buffer findITerm A] connect $trunk_net
[$branch_buffer findITerm Y] connect $branch

set columns {}
set column_nets {}
foreach side {west east} x [list [expr {[lindex $pins 0 0] + 1.5}] [expr {[lindex $pins 2 0] - 1.5}]] {
  set column [place_buffer BUFx24_ASAP7_75t_SL clkbuf_slices_$side $x $middle_y]
  set net [odb::dbNet_create $block clk_slices_$side]
  [$column findITerm A] connect $branch
  [$column findITerm Y] connect $net
  lappend columns $column
  lappend column_nets $net
}
foreach slice $slices {
  set mirrored [string match *MY* [$slice getOrient]]
  [$slice findITerm clk] connect [lindex $column_nets $mirrored]
}
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------
# Port delays follow the mean clock arrival from here on.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Slow leaves
# ----------------------------------------------------------------------
# The builder groups sinks on both sides of the spine's memories, and
# their buffers, placed over a memory, were legalized into the gaps
# between the memories, up to 68 um from their sinks: the clock pins read
# up to 153 ps of slew at SS (run top_route, section 9). Each leaf with
# pins slower than 45 ps gets buffers beside its sinks.
set slow_leaves [slow_clock_leaves 45.0]
set split [split_clock_leaves $slow_leaves]
puts "clock: $split buffers on [dict size $slow_leaves] slow leaves"
global_connect
detailed_placement
estimate_parasitics -placement

# Clock pins of the flip-flops and clock gates, the macros aside
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Arrival at each slice pin
proc slice_arrivals {} {
  set arrivals {}
  foreach slice $::slices {
    lappend arrivals [get_property [get_pins [$slice getName]/clk] arrival_max_rise]
  }
  return $arrivals
}

# ----------------------------------------------------------------------
# Column match
# ----------------------------------------------------------------------
# The earlier column gets a delay buffer ahead of it until the two are
# within half a buffer.
for {set step 0} {$step < 6} {incr step} {
  lassign [slice_arrivals] south_west north_west south_east north_east
  set offset [expr {($south_west + $north_west - $south_east - $north_east) / 2}]
  puts [format "clock: west column %.1f ps after the east" $offset]
  if {abs($offset) < 9.0} break
  set column [lindex $columns [expr {$offset > 0 ? 1 : 0}]]
  lassign [$column getLocation] x y
  set delay [place_buffer BUFx4f_ASAP7_75t_L clkdly_column_$step [microns $x] [microns $y]]
  set net [odb::dbNet_create $block clk_delay_$step]
  [$delay findITerm A] connect [[$column findITerm A] getNet]
  [$column findITerm A] disconnect
  [$column findITerm A] connect $net
  [$delay findITerm Y] connect $net
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Slices against the spine
# ----------------------------------------------------------------------
# A slice's registers see its clk pin's arrival plus the slice's own
# tree, whose mean the slice's views give at SS. The slice pins should
# arrive that much before the mean of the top's registers. While they
# arrive earlier than that by more than half a delay buffer, the branch
# gets one more ahead of its first buffer. Pins that arrive late are
# reported, since the branch already leaves the trunk where it branches.
set handle [open $slice_views/sor_slice_SS.latency]
regexp {mean_clock_arrival_ps\s+([-0-9.]+)} [read $handle] -> slice_latency
close $handle
if {![info exists slice_latency]} { error "no mean clock arrival in $slice_views/sor_slice_SS.latency" }
# Moves loads to a new net behind a delay buffer placed beside the first
# of them, and returns the buffer's input.
proc delay_loads {loads name} {
  set block [ord::get_db_block]
  set feed [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set delay [place_buffer BUFx4f_ASAP7_75t_L $name [microns $x] [microns $y]]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  return [$delay findITerm A]
}

for {set step 0} {$step < 12} {incr step} {
  set spine_mean [mean [lmap pin [register_clock_pins clk] {get_property $pin arrival_max_rise}]]
  set target [expr {$spine_mean - $slice_latency}]
  set offset [expr {[mean [slice_arrivals]] - $target}]
  puts [format "clock: slice pins %.1f ps after their target of %.1f (spine mean %.1f, slice tree %.1f)" \
    $offset $target $spine_mean $slice_latency]
  if {abs($offset) < 9.0} break
  set spine_max [tcl::mathfunc::max {*}[lmap pin [register_clock_pins clk] {get_property $pin arrival_max_rise}]]
  if {$offset > 0 && $spine_max > 560.0} {
    # The specification's insertion limit is 595 ps from the port.
    puts [format "clock: spine not delayed further, its latest register at %.1f ps" $spine_max]
    break
  }
  if {$offset > 0} {
    # Slices late: the spine's tree starts behind one more delay buffer.
    set spine_loads [list [delay_loads $spine_loads clkdly_spine_$step]]
  } else {
    # Slices early: both columns start behind one more delay buffer.
    set branch_loads {}
    foreach iterm [$trunk_net getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $spine_loads} { lappend branch_loads $iterm }
    }
    delay_loads $branch_loads clkdly_branch_$step
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports
proc report_clock_arrivals {file} {
  set handle [open $file w]
  foreach clock {clk reg_clk} {
    set arrivals {}
    set slews {}
    foreach pin [register_clock_pins $clock] {
      lappend arrivals [get_property $pin arrival_max_rise]
      lappend slews [get_property $pin slew_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts $handle [format "%-8s registers        %d" $clock [llength $arrivals]]
    puts $handle [format "%-8s arrival_min_ps   %.1f" $clock [lindex $arrivals 0]]
    puts $handle [format "%-8s arrival_mean_ps  %.1f" $clock [mean $arrivals]]
    puts $handle [format "%-8s arrival_max_ps   %.1f" $clock [lindex $arrivals end]]
    puts $handle [format "%-8s spread_ps        %.1f" $clock [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    puts $handle [format "%-8s slew_max_ps      %.1f" $clock [tcl::mathfunc::max {*}$slews]]
  }
  set pins [slice_arrivals]
  foreach slice $::slices arrival $pins {
    puts $handle [format "%-8s clk_arrival_ps   %.1f" [$slice getName] $arrival]
  }
  puts $handle [format "slices   pin_match_ps     %.1f" [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
  puts $handle [format "slices   tree_ps          %.1f" $::slice_latency]
  foreach memory $::memories {
    puts $handle [format "%-36s clk_arrival_ps %.1f" [$memory getName] \
      [get_property [get_pins [$memory getName]/clk] arrival_max_rise]]
  }
  close $handle
  puts [read [open $file]]
}
report_clock_arrivals $reports/clock.arrivals.rpt

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
# Both corners are loaded. The memories need about 50 ps of hold at every
# corner, and the setup margin covers what routing and extraction move.
# The scan chains link neighbours across the 70 ps spread of the tree,
# and the slice pins arrive after the spine's registers, so full hold
# repair took 18,000 buffers, which the spine's rows could not hold.
# Hold repair is capped at a tenth of the cells and goes on after global
# routing.
repair_timing -setup -setup_margin 10 -repair_tns 100
# Plain buffers here: with the kit's hold buffers (repair_hold), the same
# cap of 3,708 buffers left 52 of them without a legal site (DPL-0036,
# trial of this stage in run top_route, section 9). The routed top's ECO
# repairs the rest with them.
catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 10} message
puts "clock: $message"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $reports/clock.arrivals.rpt
report_stage clock
save_stage clock
