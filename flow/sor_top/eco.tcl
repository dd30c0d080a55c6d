# ======================================================================
# eco.tcl : sor_top last repairs on the routed top
# ======================================================================

source flow/lib/session.tcl
source flow/lib/route.tcl
source flow/lib/finish.tcl
source flow/sor_top/setup.tcl

# A pass reads a routed stage and its extraction and writes the next
# stage: route to final by default. A later pass can start from the
# last one's database (ECO_FROM, ECO_TO, and ECO_NAME for its reports).
set eco_from route
set eco_to   final
set eco_name eco
foreach {variable name} {eco_from ECO_FROM eco_to ECO_TO eco_name ECO_NAME} {
  if {[info exists ::env($name)]} { set $variable $::env($name) }
}

# The instance that drives a net, or "" where a port drives it.
proc driver_instance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Input pins of the top's own cells that an input port drives, directly
# or through its port buffer (slices and memories have candidates of
# their own below).
proc port_load_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match portbuf* [$inst getName]]} {
        lappend pins $iterm
        continue
      }
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          if {[$load isInputSignal]} { lappend pins $load }
        }
      }
    }
  }
  set cells {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    # A cell that drives a slice or memory pin is left to that pin's
    # class: on the top of commit 82a65d4 a port path into a slice got a
    # cell in both classes, and the second pass began at -33.5 ps of
    # setup (run make_signoff, section 16).
    if {[drives_block $inst]} continue
    lappend cells $iterm
  }
  return $cells
}

# Whether an instance drives a macro's or a slice's pin, directly or
# through buffers and delay cells (a hold buffer can stand ahead of the
# port buffer: vin5_valid reaches slice 2 through hold10204 and
# portbuf1668 on the top of commit 82a65d4).
proc drives_block {inst {depth 0}} {
  if {$depth > 4} { return 0 }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach load [[$out getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      set master [$next getMaster]
      if {[$master isBlock]} { return 1 }
      if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        if {[drives_block $next [expr {$depth + 1}]]} { return 1 }
      }
    }
  }
  return 0
}

# The hold slack (ps) of the paths through a pin at one corner, or ""
# where no path with a hold check runs through it.
proc corner_hold_slack {pin corner} {
  set ends [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} { return "" }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Port paths that stand within a corner's bound of their hold limit. An
# input's budget counts from the mean clock arrival at the registers.
# Sign-off reads the top flat, slice registers and all, and its mean lies
# later than this session's, where each slice is one timing view: on the
# final top of the thirteenth make signoff, three scan inputs read 11.0 ps
# less hold slack at SS in sign-off than here (scan_in[37] -7.0 against
# +4.0 ps), and scan_in[37] and mem_rsp_data[4] 4.2 ps less at FF (run
# make_signoff, section 16). The bounds are those offsets and a margin of
# 3 ps, rounded up. Returns {name iterm hold setup} for each.
set port_hold_bounds {ss 15.0 ff 8.0}
proc short_port_pins {block} {
  set found {}
  foreach iterm [port_load_pins $block] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco: no timing pin for $name" }
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold >= 25.0} continue
    set worst ""
    dict for {corner bound} $::port_hold_bounds {
      set slack [corner_hold_slack $pin $corner]
      if {$slack ne "" && $slack < $bound && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst eq ""} continue
    lappend found [list $name $iterm $worst [get_property $pin slack_max]]
  }
  return $found
}

set ::clock_tree_built 1
open_stage $build_dir/$eco_from.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# The routed stage's SPEF comes from a session of its own (extract.tcl).
read_parasitics $build_dir/$eco_from.spef {ss ff}
report_stage ${eco_name}_before

# ----------------------------------------------------------------------
# Repair against extracted parasitics
# ----------------------------------------------------------------------
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "eco: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]

set slew_misses [sta::max_slew_violation_count]
puts "eco: $slew_misses pins over their slew limit"
set short_ports [llength [short_port_pins $block]]
puts "eco: $short_ports port paths within their bound of the hold limit"
# A pass repairs where setup is under its 12 ps margin (see below), and
# where a port path stands within its hold bound.
if {[sta::time_sta_ui $setup_slack] < 12.0 || $hold_slack < 0 || $slew_misses > 0 || $short_ports > 0} {
  remove_fillers

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  # The slew repair runs only where the extraction reads a pin over its
  # limit. In the incremental route the resizer has no parasitics of its
  # own (EST-0027) and judges wires by a wire load model: on the top of
  # commit 82a65d4 the third pass, started for a port path alone, found 3
  # slew misses that the extraction did not, put a BUFx24 ahead of a scan
  # enable net of 73 pins, and the final extraction read those pins at up
  # to 349 ps against 320 (run make_signoff, section 16).
  if {$slew_misses > 0} {
    repair_design -slew_margin 10 -cap_margin 10
    set slow_pins [slew_violators]
    if {[llength $slow_pins]} {
      puts "eco: [llength $slow_pins] pins still over their slew limit after repair_design"
      puts "eco: [split_slow_nets $slow_pins] buffers for them"
      puts "eco: [sta::max_slew_violation_count] pins over their slew limit"
    }
  }
  # Setup before hold. The setup repair's faster cells undid hold buffers:
  # with hold first, the first pass took the hold slack from -6.5 to
  # -10.3 ps and the second left -5.2 ps, on the write data pins of
  # refill buffer B (trial T7, run make_signoff, section 12). The hold
  # repair does not give up setup slack for hold.
  # The setup margin is 12 ps: sign-off's port budgets count from its
  # own mean clock arrival, 10.7 ps after this extraction's, and it read
  # the path from mem_rsp_valid into the response gate's enable at -3.9 ps
  # where this session read +6.8 ps (trial T7, run make_signoff,
  # section 12).
  # The resizer's rebuffering can stop on a net whose global route it
  # cannot follow (RSZ-0074): the top's IR ECO of the thirteenth make
  # signoff stopped so (run make_signoff, section 15), as the slice's ECO
  # had. The repair then runs again without buffering, and any other
  # error stops the stage.
  if {[catch {repair_timing -setup -setup_margin 12 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning} message]} {
    if {![string match *RSZ-0074* $message]} { error $message }
    puts "eco: setup repair stopped ($message); again without buffering"
    repair_timing -setup -setup_margin 12 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_buffering
  }
  repair_hold -hold_margin 3 -max_buffer_percent 5

  # Memory inputs within 20 ps of their hold limit get a hold cell of
  # their own where setup has room for it. The write data pins of refill
  # buffer B, 256 of them clocked about 50 ps after their launching
  # registers at FF, came back a few ps short after every pass, on other
  # bits each time (-10.3, -5.2 and -2.9 ps after three passes of trial
  # T7, run make_signoff, section 12); the third pass left 18 within 10 ps,
  # each with more than 150 ps of setup slack. With cells on those 18, the
  # fourth read -3.0 ps on a bit that had stood above 10 ps: a pass moves
  # the untouched bits by up to 6 ps, hence the 20 ps. A 40 ps bound put
  # cells on 290 pins, which found no sites by the pins: one HB1xp67
  # legalized away from write data bit 179 drove 29.4 fF with 690 ps of
  # slew, and setup fell to -36.5 ps on 10 such pins (top of the twelfth
  # run's trial, run make_signoff, section 14). A third pass takes up
  # what the second leaves (stages.mk).
  #
  # The slices' inputs get the same within 10 ps. The hold repair left
  # each slice's vin0_valid 5.3 to 8.9 ps short at FF, behind a BUFx3 port
  # buffer, with 84 to 87 ps of setup slack; 7 slice inputs stood within
  # 10 ps and 363 within 20 ps (top of the twelfth run's trial after its
  # first pass, run make_signoff, section 14).
  # Every pin's slacks are read before the first cell goes in: after an
  # insertion the timer reads the nets around it from the incremental
  # global route's estimate, and on the trial of the twelfth run the
  # slice inputs read that way put 284 pins within 10 ps where the
  # extraction had 7.
  #
  # A cell needs setup room. An HB1xp67 adds about 17 ps at SS: on the
  # thirteenth run's final top one took scan_in[37]'s hold slack from
  # +4.0 to +20.9 ps (run make_signoff, section 16). By a slice's pin or
  # a port path 40 ps of setup slack then leaves about 20, over the 12 ps
  # margin kept above for sign-off's later reference. A memory's cell can
  # be legalized away from its pin (see above), so there it takes 60.
  # On the top of commit 82a65d4 the port path of vin5_valid into slice 2
  # stood 2.4 ps from hold at FF with 52.9 ps of setup and got no cell at
  # a floor of 60 ps (run make_signoff, section 16).
  set setup_floor {memhold 60.0 slicehold 40.0 porthold 40.0}
  set candidates {}
  foreach {masters bound prefix} {fakeram7* 20.0 memhold sor_slice 10.0 slicehold} {
    foreach macro [block_instances $masters] {
      foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        # Clock pins never get one: the trial of the twelfth run read a
        # hold slack of 4.7 ps on u_slice0/clk.
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] eq "CLOCK" ||
            [[$iterm getMTerm] getName] in {clk reg_clk}} continue
        set name "[$macro getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "INF" || $hold >= $bound} continue
        if {$setup < [dict get $setup_floor $prefix]} {
          puts [format "eco: %s short of hold (%.1f ps), no room for a cell (setup %.1f ps)" $name $hold $setup]
          continue
        }
        lappend candidates [list $prefix $name $iterm $hold $setup]
      }
    }
  }
  # Port paths get a hold cell at the first pin behind the port buffer
  # (see short_port_pins).
  foreach found [short_port_pins $block] {
    lassign $found name iterm hold setup
    if {$setup < [dict get $setup_floor porthold]} {
      puts [format "eco: port path through %s short of hold (%.1f ps), no room for a cell (setup %.1f ps)" $name $hold $setup]
      continue
    }
    lappend candidates [list porthold $name $iterm $hold $setup]
  }
  set macro_pins 0
  set counts {memhold 0 slicehold 0 porthold 0}
  foreach candidate $candidates {
    lassign $candidate prefix name iterm hold setup
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    # A slice's pins lie on its edge, where a cell at the pin stands over
    # the slice and the incremental global route stopped on it (GRT-0232,
    # trial of the twelfth run); its hold cell goes beside the net's
    # driver in the channel.
    if {$prefix eq "slicehold"} {
      set driver [driver_instance [$iterm getNet]]
      if {$driver eq ""} { error "eco: slice input $name has no driving cell" }
      lassign [$driver getLocation] x y
      set x [microns $x]
      set y [microns $y]
      puts [format "eco: hold cell for %s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
    }
    if {$prefix eq "porthold"} {
      puts [format "eco: hold cell for port path through %s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco: no timing pin for $name" }
    insert_buffer -load_pins [list $pin] -buffer_cell HB1xp67_ASAP7_75t_R -location [list $x $y] \
      -buffer_name ${prefix}_$macro_pins -net_name ${prefix}_net_$macro_pins
    incr macro_pins
    dict incr counts $prefix
  }
  puts "eco: [dict get $counts memhold] memory input pins, [dict get $counts slicehold] slice input pins and [dict get $counts porthold] port paths get a hold cell of their own"

  # Only new and resized cells may move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A resized cell that stands FIRM (a port buffer) is legalized as well,
  # and stands FIRM again after. Upsized in place, a port buffer overlapped
  # its neighbour, and sign-off's LVS found vin2_ready shorted to
  # vin3_data[103] through the two cells (trial T7e, run make_signoff,
  # section 12).
  set firm {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  puts "eco: [llength $firm] resized fixed cells to legalize"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose

  # Every net of a new, resized or moved cell loses its wire and is
  # routed again.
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

  # The route among the finished wires gets 32 iterations. With the
  # default 10 it stopped at 12 violations, still falling through the
  # router's stubborn-tile passes (4,245, 311, 220, 120, 91, 91, 27, 25,
  # 25, 15, 12), and the rip-up of the 630 nets within 2 um that followed
  # went back to 3,828 and was at 91 after 16 more (trial T3, run
  # make_signoff, section 10).
  route_eco $reports/$eco_name.drc.rpt $route_adjustments 32
  fill_rows
}

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------
save_stage $eco_to
write_def $build_dir/$eco_to.def

read_extracted $build_dir/$eco_to.spef {ss ff}
report_stage $eco_to
puts "eco: [sta::max_slew_violation_count] pins over their slew limit on the extraction of $eco_to"
