# ======================================================================
# finish.tcl : steps on a routed block of either level
# ======================================================================

# A SPEF written by an earlier session, one corner at a time. Extraction
# in the session that repairs would drop the router's patches from the
# database that it then writes.
proc read_parasitics {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Leaf nets of the clock trees whose register clock pins read slower than
# limit_ps at the slow corner, as a dict of net name to net
proc slow_clock_leaves {limit_ps} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $limit_ps} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set leaves [$net getName] $net
    }
  }
  return $leaves
}

# Each slow leaf's standard-cell sinks get buffers of their own at their
# centroid. Where they spread over more than 20 um, they are cut in two
# at the widest gap along their longer side (which parts the sinks on
# either side of a macro), and each part gets a buffer. With the far half
# alone given a buffer, the near half of one slice leaf stayed 35 um from
# its driver at 84.5 ps (run signoff_first_pass). Returns the number of
# buffers.
proc split_clock_leaves {leaves} {
  set split 0
  dict for {name net} $leaves {
    set sinks {}
    foreach iterm [$net getITerms] {
      # Flip-flops only. With the tree's own buffers and the clock gates
      # among the sinks, a split on a net of the fifth level put the eight
      # leaves below it a stage deeper, and their registers by the spine's
      # south edge arrived 60 ps after the mean (trial T6, run
      # make_signoff, section 12).
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {![llength $sinks]} continue
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups [list $sinks]
    if {[microns [expr {$width + $height}]] > 20.0 && [llength $sinks] > 1} {
      set axis [expr {$width >= $height ? 0 : 1}]
      set sorted [lsort -integer -index $axis $sinks]
      set cut 1
      set widest -1
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
          set widest $gap
          set cut $i
        }
      }
      set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
      }
      set x [microns [expr {$sum_x / [llength $group]}]]
      set y [microns [expr {$sum_y / [llength $group]}]]
      insert_buffer -load_pins [lmap sink $group {lindex $sink 2}] -buffer_cell BUFx12f_ASAP7_75t_SL \
        -location [list $x $y] -buffer_name clkbuf_split_$split -net_name clknet_split_$split
      incr split
    }
  }
  return $split
}

# Pins over their slew limit at any loaded corner, read from the
# checker's own report. A line that names a violation but does not parse
# stops the stage.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "slew: unparsed line: $line"
    }
    lappend pins $name
  }
  return [lsort -unique $pins]
}

# Pins that repair_design leaves over their slew limit get a buffer of
# their own, one a net: input pins behind a buffer halfway from the
# net's driver to their centroid, and the loads of an output pin behind a
# buffer beside its driver. A buffer at the far pins left the driver the
# whole wire and the buffer's input as well: on the twelfth make
# signoff's top, such a buffer's input read 354 ps at SS in sign-off. On trial
# T6e's second ECO pass repair_design found 5 such nets and changed none
# of them: 27 scan enable pins of the memory response registers stayed
# over at FF, on a net of 85 loads over 30 um, and an INVx1 driving a
# slice pin at SS (run make_signoff, section 12). Returns the number of
# buffers.
proc split_slow_nets {pin_names} {
  set inputs {}
  set outputs {}
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "slew: no pin named $name" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "slew: pin $name has no net" }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      dict set outputs [$net getName] $iterm
    } else {
      dict lappend inputs [$net getName] $iterm
    }
  }
  set count 0
  dict for {net_name driver} $outputs {
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_SL \
      -location [list [microns $x] [microns $y]] -buffer_name slewbuf_$count -net_name slewnet_$count
    puts [format "slew: the %d loads of net %s behind a buffer beside its driver" [llength $loads] $net_name]
    incr count
  }
  dict for {net_name members} $inputs {
    if {[dict exists $outputs $net_name]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    foreach iterm [[[lindex $members 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        set x [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2}]
        set y [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2}]
        break
      }
    }
    set x [microns $x]
    set y [microns $y]
    insert_buffer -load_pins [lmap iterm $members {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] -buffer_name slewbuf_$count -net_name slewnet_$count
    puts [format "slew: %d pins of net %s behind a buffer at %.1f %.1f" [llength $members] $net_name $x $y]
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------
# Detailed route of an ECO
# ----------------------------------------------------------------------
# The ECO's router first routes the touched nets among the finished wires.
# On the trial slice of run slice_clock_tree, section 7, it held the same
# 25 violations from its third iteration on, however many rounds and
# iterations it was given: shorts and end-of-line spacing on M2 and M3 at
# the pins of placed cells (scan inputs, data inputs), where a hold
# buffer's net had to reach a pin walled in by the finished wires of the
# cell's other nets, on guides one gcell wide (run slice_clock_tree,
# section 8). Where violations are left after the given iterations, every
# signal wire is taken out and the block is routed again from a fresh
# global route with the route stage's adjustments.
proc route_eco {report adjustments {iterations 10}} {
  route_keeping_access -output_drc $report -drc_report_iter_step 1 -verbose 1 -droute_end_iter $iterations
  set left [llength [violation_nets $report]]
  puts "eco: $left nets with violations after the route among the finished wires"
  if {!$left} return

  # A few violations left among finished wires: the nets in each
  # violation's region (its own nets and those of every cell that the
  # violation's box touches, then of every cell within 2 um, then 5 um)
  # lose their wires and are routed again on their guides.
  # The top's ECO left one violation after its incremental route, and
  # the whole-top re-route that followed took 45 minutes and left one too
  # (run top_clock_trunk, section 7). The round without a margin came
  # later: on the slice of commit 92815b3 one M3 spacing violation to the
  # VSS grid was left after ten iterations, and the 246 nets within 2 um
  # began again at 3,005 violations and stood at 647 after seven more
  # (run make_signoff, section 14).
  set round 0
  foreach margin {0.0 2.0 5.0} {
    incr round
    set nets [region_nets $report $margin]
    puts "eco: region rip-up $round, [dict size $nets] nets within $margin um of the violations lose their wires"
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set report [file rootname $report].region$round.rpt
    route_keeping_access -output_drc $report -drc_report_iter_step 1 -verbose 1 -droute_end_iter 32
    set left [llength [violation_nets $report]]
    puts "eco: $left nets with violations after region rip-up $round"
    if {!$left} return
  }

  set block [ord::get_db_block]
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr nets
  }
  puts "eco: $nets nets lose their wires, the block is routed again"
  set base [file rootname $report]
  route_globally $adjustments $base.congestion.rpt
  # The router keeps the last iteration limit of the session, so the
  # full route gives its own (the router's default).
  route_detailed $base.full.rpt 64
  puts "eco: [llength [violation_nets $base.full.rpt]] nets with violations after the full route"
}

# The ECO's router can stop in its first iteration because a pin that the
# ECO did not touch has no access point among the finished wires
# (DRT-1231: on the top of commit e840f01, the scan-enable pin of
# flip-flop mem_req_data[129] by the east port window; on a trial slice,
# that of u_slots.entry[17].tag[7] even with no repair at all). The route
# then starts again after the cell of each pin that it names has lost the
# wires of its own nets; where the same stop comes again, also those of
# every cell within 0.5 um, then within 2 um, up to four times. On the
# trial slice the cell's own 5 nets sufficed (the route then ended
# without violations after 4 iterations); on the top, with the 193 nets
# within 2 um unrouted, the router went past its first iteration (run
# top_route, section 20).
#
# On the top a retry in the same session is not possible: after one stop
# its ECO's second attempt began with 1,112 violations that no iteration
# and no region rip-up cleared, so the router keeps them in its own state
# (trial T6, run make_signoff, section 11). Where ECO_ACCESS_FILE is set,
# the pins are written to that file and the stage stops, and the next
# session takes them in ECO_ACCESS_PINS: their cells' nets lose their
# wires before its first attempt.
proc route_keeping_access {args} {
  set block [ord::get_db_block]
  set margins {none 0.5 2.0 2.0}

  # Once a session: the region rip-ups that follow keep the wires that
  # the first attempt gave these nets.
  if {![info exists ::access_pins_freed] && [info exists ::env(ECO_ACCESS_PINS)] &&
      [string trim $::env(ECO_ACCESS_PINS)] ne ""} {
    set ::access_pins_freed 1
    set names [split [string trim $::env(ECO_ACCESS_PINS)]]
    set nets {}
    foreach name $names {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} { error "detailed route: ECO_ACCESS_PINS names an unknown pin $name" }
      foreach cell_iterm [[$iterm getInst] getITerms] {
        set net [$cell_iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $nets] nets of the cells of [llength $names] pins that stopped an earlier session lose their wires"
  }

  for {set attempt 1} {1} {incr attempt} {
    set log ""
    if {![catch {tee -variable log [list detailed_route {*}$args]} message]} return
    if {![string match "*DRT-1231*" $message] || $attempt > [llength $margins]} {
      error "detailed route: $message"
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error "detailed route: DRT-1231 without a pin name in its log" }
    if {[info exists ::env(ECO_ACCESS_FILE)]} {
      set handle [open $::env(ECO_ACCESS_FILE) a]
      foreach {- name} $pins { puts $handle $name }
      close $handle
      error "detailed route: [expr {[llength $pins] / 2}] pins without access, written to $::env(ECO_ACCESS_FILE) for a fresh session"
    }
    set margin [lindex $margins [expr {$attempt - 1}]]
    set nets {}
    foreach {- name} $pins {
      # The log names the pin as the database does (with the escapes of
      # the netlist's names).
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} { error "detailed route: DRT-1231 names an unknown pin $name" }
      set cells [list [$iterm getInst]]
      if {$margin ne "none"} {
        set box [[$iterm getInst] getBBox]
        set dbu [ord::microns_to_dbu $margin]
        set x0 [expr {[$box xMin] - $dbu}]
        set y0 [expr {[$box yMin] - $dbu}]
        set x1 [expr {[$box xMax] + $dbu}]
        set y1 [expr {[$box yMax] + $dbu}]
        foreach inst [$block getInsts] {
          set other [$inst getBBox]
          if {[$other xMax] <= $x0 || [$other xMin] >= $x1 || [$other yMax] <= $y0 || [$other yMin] >= $y1} continue
          lappend cells $inst
        }
      }
      foreach cell $cells {
        foreach cell_iterm [$cell getITerms] {
          set net [$cell_iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: route attempt $attempt stopped at [expr {[llength $pins] / 2}] pins without access; [dict size $nets] nets of their cells (margin $margin um) lose their wires"
  }
}

# Signal nets of a router report's violations and of the cells within
# margin um of each violation's box, as a dict name -> net. A violation
# without a box stops the stage.
proc region_nets {report margin} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [violation_nets $report] { dict set nets [$net getName] $net }
  set handle [open $report]
  set boxes [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} [read $handle]]
  close $handle
  if {![llength $boxes] && [dict size $nets]} { error "router report $report: violations without a box" }
  set dbu [ord::microns_to_dbu $margin]
  set regions {}
  foreach {- x0 y0 x1 y1} $boxes {
    lappend regions [list [expr {[ord::microns_to_dbu $x0] - $dbu}] [expr {[ord::microns_to_dbu $y0] - $dbu}] \
                          [expr {[ord::microns_to_dbu $x1] + $dbu}] [expr {[ord::microns_to_dbu $y1] + $dbu}]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
      }
      break
    }
  }
  return $nets
}

# Signal nets named in a router report. A line that names no known net
# stops the stage.
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "router report $report names an unknown net $name" }
      if {![$net isSpecial]} { dict set nets $name $net }
    }
  }
  close $handle
  return [dict values $nets]
}
