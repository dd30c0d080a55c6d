# ======================================================================
# eco.tcl : sor_slice last repairs on the routed slice
# ======================================================================

source flow/lib/session.tcl
source flow/lib/route.tcl
source flow/lib/finish.tcl
source flow/sor_slice/setup.tcl

# A pass reads a routed stage and its extraction and writes the next
# stage: route to final by default. A later pass starts from the last
# one's database (ECO_FROM, ECO_TO, and ECO_NAME for its reports).
set eco_from route
set eco_to   final
set eco_name eco
foreach {variable name} {eco_from ECO_FROM eco_to ECO_TO eco_name ECO_NAME} {
  if {[info exists ::env($name)]} { set $variable $::env($name) }
}

set ::clock_tree_built 1
open_stage $build_dir/$eco_from.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The routed stage's SPEF comes from a session of its own (extract.tcl).
read_parasitics $build_dir/$eco_from.spef {ss ff}
report_stage ${eco_name}_before

# ----------------------------------------------------------------------
# Repair against extracted parasitics
# ----------------------------------------------------------------------
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "eco: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]

# Slow clock leaves are not split here. The split buffers' nets, routed
# again among finished wires, went round the banks (one leaf from 183 to
# 262 um), and their registers' clocks arrived up to 200 ps after their
# neighbours' at FF (hold -99.1 ps, run make_signoff, section 3).
# Instead, the driver of a leaf with clock pins slower than 45 ps moves to
# its sinks' centre, which adds no stage. On the slice of commit da865d4
# the tree builder stood the leaf buffers of zone A in one column at
# x 66.4 um, y 38 to 67 um, and three of them drove slot table
# registers at the south edge (y 4 to 35 um): sign-off read 111.0 ps at
# TT on 21 clock pins against its 60 ps. Split at the clock stage
# instead, the routed slice read -37.1 ps before its ECO, which the ECO
# could not repair (run make_signoff, section 14).
set slow_leaves [slow_clock_leaves 45.0]
puts "eco: [dict size $slow_leaves] clock leaves with pins slower than 45 ps"
set slew_misses [sta::max_slew_violation_count]
puts "eco: $slew_misses pins over their slew limit"

# Two tree buffers in neighbouring rows, within 1 um of each other, draw
# their current from one point of the rail between the rows. On the slice
# of commit 07d02c5 two BUFx16f of zone B's third level stood so at
# x 116.0 um, y 78.8 and 79.1 um, and sign-off read a drop of 0.47% there
# against the 0.40% limit, with 0.31% or less anywhere else on VDD in the
# flow's map. The second of each such pair, or the first where the
# second stands FIRM, moves two rows further away.
proc stacked_clock_buffers {block} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [ord::microns_to_dbu 1.0]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [list [$inst getName] $inst]
    }
  }
  set buffers [lmap pair [lsort -index 0 $buffers] {lindex $pair 1}]
  set moves {}
  foreach first $buffers {
    lassign [$first getLocation] first_x first_y
    foreach second $buffers {
      if {[string compare [$second getName] [$first getName]] <= 0} continue
      lassign [$second getLocation] second_x second_y
      if {abs($second_y - $first_y) != $row_height || abs($second_x - $first_x) >= $reach} continue
      # The trunk's buffers stand FIRM, so their partner moves
      set mover $second
      set partner $first
      if {[$mover getPlacementStatus] ne "PLACED"} {
        set mover $first
        set partner $second
      }
      if {[$mover getPlacementStatus] ne "PLACED"} continue
      lassign [$mover getLocation] x y
      set step [expr {$y > [lindex [$partner getLocation] 1] ? 2 * $row_height : -2 * $row_height}]
      dict set moves [$mover getName] [list $mover $x [expr {$y + $step}] [$partner getName]]
    }
  }
  return $moves
}
set stacked [stacked_clock_buffers $block]
puts "eco: [dict size $stacked] tree buffers stacked over another's rail"

if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || [dict size $slow_leaves] || [dict size $stacked]} {
  remove_fillers

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  dict for {name net} $slow_leaves {
    set driver ""
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
      }
    }
    if {$driver eq "" || !$sinks} { error "eco: clock leaf $name has no driver or no sinks" }
    if {[$driver getPlacementStatus] ne "PLACED"} { error "eco: clock leaf driver [$driver getName] stands [$driver getPlacementStatus]" }
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
    puts [format "eco: leaf %s: driver %s from %.1f %.1f to %.1f %.1f um, %d sinks" $name [$driver getName] \
      [microns [lindex [$driver getLocation] 0]] [microns [lindex [$driver getLocation] 1]] [microns $x] [microns $y] $sinks]
    $driver setLocation $x $y
  }

  # The cells beside a moved buffer's new place may move aside for it.
  # With them held, the legalizer put the buffer back on its old site, the
  # nearest free one (slice of commit 179d9d5).
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set make_room {}
  dict for {name move} $stacked {
    lassign $move inst x y partner
    if {$y < [$core yMin] || $y + [[$inst getMaster] getHeight] > [$core yMax]} {
      error "eco: no row two rows from $partner for $name"
    }
    puts [format "eco: tree buffer %s from %.2f %.2f to %.2f %.2f um, off the rail of %s" $name \
      [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]] [microns $x] [microns $y] $partner]
    $inst setLocation $x $y
    lappend make_room [list $inst $x $y]
  }

  # Slew is repaired before hold and setup, so that sizing sees the new
  # buffers. On the routed slice of commit 99cc357 this repair buffered 58
  # nets and one buffer by bank 3 made the worst setup path (-134.6 ps,
  # run make_signoff, section 3); with the route stage's margins of 20%,
  # 15 pins were left over the limit (run slice_clock_tree, section 8).
  repair_design -slew_margin 10 -cap_margin 10
  repair_hold -hold_margin 3 -max_buffer_percent 10

  # Setup repair sizes cells, swaps their threshold voltage and buffers.
  # A clone of a 23-load inverter in the reset's fan-out, routed among the
  # finished wires, once left its driver 56.5 fF to drive and took setup
  # from -70.0 to -158.7 ps (run make_signoff, section 3), so gates are not
  # cloned. Pin swaps and buffer removal change the nets of cells that
  # stay put, which the wire clean-up below would miss, so both are left
  # out too. Sizing alone could not mend a routed miss of -96.9 ps between
  # the east zone and channel A (run slice_clock_tree, section 8).
  # The resizer's rebuffering can stop on a net whose global route it
  # cannot follow (RSZ-0074, on the second pass of the slice of commit
  # 7b69969, run make_signoff, section 14); the repair then runs again
  # without buffering, and any other error stops the stage.
  if {[catch {repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning} message]} {
    if {![string match *RSZ-0074* $message]} { error $message }
    puts "eco: setup repair stopped ($message); again without buffering"
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_buffering
  }

  # Only new and resized cells may move, and those beside a moved tree
  # buffer's new place.
  set reach [ord::microns_to_dbu 3.0]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    set beside 0
    foreach room $make_room {
      lassign $room buffer buffer_x buffer_y
      if {$inst ne $buffer && abs($x - $buffer_x) < $reach && abs($y - $buffer_y) < 2 * $row_height} { set beside 1 }
    }
    if {$beside} continue
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [dict size [stacked_clock_buffers $block]] tree buffers stacked over another's rail after legalization"

  # The router keeps existing wires, so every net of a new, resized or
  # moved cell loses its wire and is routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $touched] nets to route again"
  # Congestion is allowed at the incremental route's end. Otherwise the
  # global router, to clear an overflow of one track, takes the wires off
  # the nets that cross it: on the slice of commit da865d4 one M2 overflow
  # took them off 21 finished nets in the slot table's select logic (the
  # test mode net among them), none of them touched by the repair, and
  # their route among the finished wires kept 6 violations beside the
  # VSS via stacks through two region rip-ups (run make_signoff,
  # section 14).
  global_route -end_incremental -allow_congestion

  # The route among the finished wires gets 32 iterations, as at the
  # top: on the slice of commit 92815b3 it fell from 897 to 1 violation
  # in ten (run make_signoff, section 14).
  route_eco $build_dir/reports/$eco_name.drc.rpt $route_adjustments 32
  fill_rows
}

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------
save_stage $eco_to
write_def $build_dir/$eco_to.def

read_extracted $build_dir/$eco_to.spef {ss ff}
report_stage $eco_to
