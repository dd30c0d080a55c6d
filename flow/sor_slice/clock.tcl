# ======================================================================
# clock.tcl : sor_slice clock tree and repair against the built tree
# ======================================================================

source flow/lib/session.tcl
source flow/sor_slice/setup.tcl

open_stage $build_dir/place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]


# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------
# The builder would put the banks on one macro tree with the clock gates,
# balanced apart from the registers. They are taken off here and hung on
# the register tree once it is built.
set banks [block_instances fakeram_256x128]
foreach bank $banks {
  [$bank findITerm clk] disconnect
}

# Each gate drives a subtree of 23 to 256 registers, so the synthesized
# ICGx1 (RVT) is swapped for the ICGx4 in SLVT.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach gate [block_instances ICG*] {
  $gate swapMaster $gate_master
}

# ----------------------------------------------------------------------
# Zones
# ----------------------------------------------------------------------
# The banks part the slice into four zones: west, channel A, channel B
# and east. A sink belongs to the zone whose span holds its x, the spans
# meeting at the middles of banks 0 and 3 and of the gap between banks 1
# and 2.
set bank_boxes [lmap bank $banks {$bank getBBox}]
set zone_edges {}
foreach index {0 1 3} {
  set box [lindex $bank_boxes $index]
  if {$index == 1} {
    set right [lindex $bank_boxes 2]
    lappend zone_edges [expr {([$box xMax] + [$right xMin]) / 2}]
  } else {
    lappend zone_edges [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set zones {west a b east}

proc zone_of {inst} {
  lassign [$inst getLocation] x y
  set index 0
  foreach edge $::zone_edges {
    if {$x > $edge} { incr index }
  }
  return [lindex $::zones $index]
}

# ----------------------------------------------------------------------
# Clock gates at the leaves
# ----------------------------------------------------------------------
# Each gate is cloned until every copy drives one cluster of at most
# gate_fanout registers in one zone, placed at their centre. No gated net
# then crosses a bank, the gates hang on the zone trees beside the
# registers, and their nets need no tree of their own. Behind one gate per
# net, the gated registers were clocked 20 to 50 ps after the free ones in
# every zone (trial of run slice_clock_tree, section 8).
set gate_fanout 16
set gate_span   20.0

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Halves a group of sinks at the median of its longer side until each
# part holds at most limit sinks within a box of span_limit um (width
# plus height).
proc split_sinks {sinks limit span_limit} {
  if {[llength $sinks] < 2} { return [list $sinks] }
  set points {}
  foreach iterm $sinks {
    lappend points [list {*}[[$iterm getInst] getLocation] $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && [microns [expr {$width + $height}]] <= $span_limit} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  set low  [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $sorted $half end] {lindex $point 2}]
  return [concat [split_sinks $low $limit $span_limit] [split_sinks $high $limit $span_limit]]
}

set clones 0
set gates 0
foreach gate [block_instances ICG*] {
  set gated [[$gate findITerm GCLK] getNet]
  set zones_of_gate [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    dict lappend zones_of_gate [zone_of [$iterm getInst]] $iterm
  }
  set clusters {}
  dict for {zone sinks} $zones_of_gate {
    lappend clusters {*}[split_sinks $sinks $gate_fanout $gate_span]
  }
  set index 0
  foreach sinks $clusters {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation {*}[centre_of $sinks]
    $copy setPlacementStatus PLACED
    incr index
    incr gates
  }
}
global_connect
puts "clock: $gates gates ($clones copies) of at most $gate_fanout registers each"

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------
# One tap per zone at mid-height, fed through two branch buffers that
# stand in the rows below bank 0 and above bank 3. Each branch reaches its
# two taps with equal wire, and the root in channel B reaches both
# branches with equal wire (Manhattan lengths).
set middle [expr {$die_height / 2}]
set taps [dict create \
  west [list [expr {$core_margin + $input_zone / 2}] $middle] \
  a    [list [expr {([microns [[lindex $bank_boxes 0] xMax]] + [microns [[lindex $bank_boxes 1] xMin]]) / 2}] $middle] \
  b    [list [expr {([microns [[lindex $bank_boxes 2] xMax]] + [microns [[lindex $bank_boxes 3] xMin]]) / 2}] $middle]]
set west_branch_x [expr {([lindex [dict get $taps west] 0] + [lindex [dict get $taps a] 0]) / 2}]
set half_span [expr {$west_branch_x - [lindex [dict get $taps west] 0]}]
dict set taps east [list [expr {[lindex [dict get $taps b] 0] + 2 * $half_span}] $middle]
set east_branch_x [expr {[lindex [dict get $taps b] 0] + $half_span}]
set south_row [expr {$core_margin + 3.0}]
set north_row [expr {$die_height - $core_margin - 3.0}]
set branches [dict create west [list $west_branch_x $south_row] east [list $east_branch_x $north_row]]

# Root on the line of equal distance to both branches, at the east edge of
# channel B: x + y = (x west + y west + x east + y east) / 2.
set root_x [expr {[microns [[lindex $bank_boxes 3] xMin]] - $macro_halo - 2.0}]
set root_y [expr {($west_branch_x + $south_row + $east_branch_x + $north_row) / 2 - $root_x}]

# insert_buffer appends a number to the names it is given, so the trunk's
# buffers and nets are renamed after it.
proc insert_named {name net_name args} {
  insert_buffer {*}$args -buffer_name $name -net_name $net_name
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp "^${name}\\d+\$" [$inst getName]]} {
      [[$inst findITerm Y] getNet] rename $net_name
      $inst rename $name
      return $inst
    }
  }
  error "clock: no buffer $name after insert_buffer"
}

# The taps drive one tree root each, so they are smaller. The builder
# takes a net driven by a cell of its own list as built, so the taps are
# not BUFx12f or BUFx16f.
set trunk_cell BUFx24_ASAP7_75t_SL
set tap_cell   BUFx12_ASAP7_75t_SL
insert_named clkbuf_root clk_trunk -net clk -buffer_cell $trunk_cell -location [list $root_x $root_y]

foreach zone $zones {
  set loads {}
  foreach iterm [[$block findNet clk_trunk] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[zone_of [$iterm getInst]] eq $zone} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  insert_named clkbuf_tap_$zone clk_zone_$zone -load_pins $loads -buffer_cell $tap_cell \
    -location [dict get $taps $zone]
  puts "clock: tap $zone at [dict get $taps $zone], [llength $loads] sinks"
}
foreach {side pair} {west {west a} east {b east}} {
  insert_named clkbuf_branch_$side clk_branch_$side -load_pins [lmap zone $pair {string cat clkbuf_tap_$zone/A}] \
    -buffer_cell $trunk_cell -location [dict get $branches $side]
}
puts "clock: root at [format {%.2f %.2f} $root_x $root_y], branches [dict values $branches]"

# The trunk's nets keep twice the spacing on M5 and M6. The kit's width
# table has no width between one and five times the minimum on either
# layer, and wide wires joined to pins and vias of the minimum width break
# the M4 and M5 rule for plain rectangles (run slice_route, section 5), so
# their width stays the minimum.
set trunk_nets {clk clk_trunk clk_branch_west clk_branch_east}
create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# ----------------------------------------------------------------------
# Zone trees
# ----------------------------------------------------------------------
estimate_parasitics -placement
# The builder reads the names as one string, split at spaces, and looks
# them up as the database spells them.
set tree_nets [join [lmap zone $zones {string cat clk_zone_$zone}] " "]
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# Each bank gets a buffer of its own beside its clock pin, fed from the
# net above the nearest leaf of the register tree on its channel's side,
# so that it arrives with the registers. Gated nets have no buffers, so
# every buffer that drives registers is a leaf of a zone tree.
proc drives_registers {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] &&
        [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [drives_registers $inst]} {
    lappend leaves $inst
  }
}
foreach bank $banks {
  set pin [[$bank findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set bank_box [$bank getBBox]
  set side [expr {$x < ([$bank_box xMin] + [$bank_box xMax]) / 2 ? -1 : 1}]
  set channel_x [expr {$x + $side * [ord::microns_to_dbu [expr {$macro_halo + 0.6}]]}]
  set nearest ""
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    if {($leaf_x - $channel_x) * $side < 0} continue
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  [$bank findITerm clk] connect [[$nearest findITerm A] getNet]
  insert_buffer -load_pins [list [$bank getName]/clk] -buffer_cell BUFx12f_ASAP7_75t_SL \
    -location [list [microns $channel_x] [microns $y]] -buffer_name clkbuf_[$bank getName]
  puts "clock: [$bank getName] below [$nearest getName], [format %.1f [microns $distance]] um away"
}

set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(root|branch_|tap_)} [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------
# Port delays follow the mean clock arrival from here on.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
report_clock_latency -include_internal_latency > $reports/clock.latency.rpt

proc report_clock_arrivals {file} {
  set arrivals {}
  set slews {}
  foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  set handle [open $file w]
  puts $handle [format "registers         %d" [llength $arrivals]]
  puts $handle [format "arrival_min_ps    %.1f" [lindex $arrivals 0]]
  puts $handle [format "arrival_mean_ps   %.1f" [expr {$sum / [llength $arrivals]}]]
  puts $handle [format "arrival_max_ps    %.1f" [lindex $arrivals end]]
  puts $handle [format "spread_ps         %.1f" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  puts $handle [format "slew_max_ps       %.1f" [tcl::mathfunc::max {*}$slews]]
  close $handle
  puts [read [open $file]]
}
report_clock_arrivals $reports/clock.arrivals.rpt

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
# The banks need about 50 ps of hold at every corner. The margins cover
# what routing and extraction move.
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $reports/clock.arrivals.rpt
report_stage clock
save_stage clock
