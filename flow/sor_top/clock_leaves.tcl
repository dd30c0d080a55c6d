# ======================================================================
# clock_leaves.tcl : sor_top early clock leaves, on the routed top
# ======================================================================
# Sourced by eco.tcl in its first pass, with the routed stage's
# extraction loaded, ahead of the timing repair.
#
# The top's earliest flip-flops set the early end of the skew across the
# hierarchy. On the sign-off extraction of the fourteenth make signoff
# they hang on leaves of the packers' gated subtrees and of the output
# capture subtree: 20 registers read an early arrival under 382 ps at
# SS, against a mean of 403.9 ps, and the earliest, 379.4 ps, made the
# 126.4 ps figure with a slice's latest register (run make_signoff,
# section 19). The builder balances gated subtrees only coarsely, and the
# clock stage's subtree balance works on the placement estimate.
#
# Here each leaf buffer whose earliest flip-flop arrives more than
# leaf_limit before the mean of the top's flip-flops takes the next
# slower threshold voltage of its own cell (SLVT, LVT, RVT), up to two
# steps. The flavours share one layout but for the implant layers, so no
# wire changes. A step stays only while the leaf's load pins read at
# most leaf_slew_limit at the slow corner. Sign-off holds clock pins to
# 60 ps at the typical corner, and a leaf's slew there follows its wire
# more than its driver: on that extraction the earliest register's leaf
# read 40.5 ps at TT as SLVT and 41.9 ps as RVT (45.5 ps at SS), so the
# bound is 50 ps at SS rather than the clock stage's 45 ps, which held
# that leaf at LVT and the figure at 123.0 ps in a trial of this step.
# Tried on that sign-off extraction in the flat clock check's own
# session, a limit of 16 ps changed 89 leaves and read 117.3 ps across
# the hierarchy, 14 ps changed 156 and read 116.2 ps, and 22 ps changed
# 20 and read 122.1 ps (run make_signoff, section 19).
#
# Arrivals are the late ones: with the slow and fast corners loaded, a
# pin's late arrival is the slow corner's, and its early one the fast
# corner's.

set leaf_limit      16.0
set leaf_slew_limit 50.0
set leaf_flavours   {SL L R}

# Clock pins of the top's flip-flops on clk: no clock gate, memory or
# slice.
proc leaf_flop_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $ref] || [string match ICG* $ref]} continue
    lappend pins $pin
  }
  if {![llength $pins]} { error "clock_leaves: no flip-flop on clk" }
  return $pins
}

proc leaf_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Leaf buffers by name, as {instance {clock pins}}: the buffer that drives
# a flip-flop's clock net, where it is a buffer of the tree (no trunk
# buffer, no clock gate).
proc leaf_buffers {pins} {
  set leaves {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [string match clktrunk* [$driver getName]] || [$driver findITerm Y] eq "NULL"} continue
    if {![regexp {^BUF.*_ASAP7_75t_(SL|L|R)$} [[$driver getMaster] getName]]} continue
    dict set leaves [$driver getName] instance $driver
    dict lappend leaves [$driver getName] pins $pin
  }
  return $leaves
}

proc leaf_earliest {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# Slowest load pin of the leaf's net, clock gates included
proc leaf_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

proc leaf_flavour {master_name} {
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base flavour
  return [list $base $flavour]
}

set flop_pins [leaf_flop_pins]
set arrivals  [lmap pin $flop_pins {get_property $pin arrival_max_rise}]
set leaf_mean_arrival [leaf_mean $arrivals]
set leaf_floor [expr {$leaf_mean_arrival - $leaf_limit}]
set leaves [leaf_buffers $flop_pins]
set first_earliest [tcl::mathfunc::min {*}$arrivals]
puts [format "clock_leaves: %d flip-flops on %d leaf buffers, mean %.1f ps, earliest %.1f ps, floor %.1f ps" \
  [llength $flop_pins] [dict size $leaves] $leaf_mean_arrival $first_earliest $leaf_floor]

# Before any step: earliest arrival and slew of each leaf
set first {}
dict for {name leaf} $leaves {
  set pins [dict get $leaf pins]
  dict set first $name [list [[[dict get $leaf instance] getMaster] getName] \
    [leaf_earliest $pins] [leaf_slew [dict get $leaf instance]]]
}

set settled {}
for {set step 1} {$step <= 2} {incr step} {
  set moved {}
  dict for {name leaf} $leaves {
    if {[dict exists $settled $name]} continue
    set pins [dict get $leaf pins]
    if {[leaf_earliest $pins] >= $leaf_floor} continue
    set inst [dict get $leaf instance]
    set master_name [[$inst getMaster] getName]
    lassign [leaf_flavour $master_name] base flavour
    set index [lsearch $leaf_flavours $flavour]
    if {$index == [llength $leaf_flavours] - 1} {
      dict set settled $name 1
      continue
    }
    set slower [[ord::get_db] findMaster ${base}[lindex $leaf_flavours [expr {$index + 1}]]]
    if {$slower eq "NULL"} { error "clock_leaves: no slower flavour of $master_name" }
    $inst swapMaster $slower
    lappend moved [list $name $inst $master_name]
  }
  if {![llength $moved]} break
  set kept 0
  foreach entry $moved {
    lassign $entry name inst master_name
    if {[leaf_slew $inst] > $leaf_slew_limit} {
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      dict set settled $name 1
    } else {
      incr kept
    }
  }
  puts "clock_leaves: step $step, $kept of [llength $moved] leaves one flavour slower"
}

# Report of the leaves that changed
set handle [open $reports/${eco_name}.clock_leaves.rpt w]
puts $handle [format "# floor %.1f ps: mean late arrival %.1f ps of %d flip-flops at the slow corner less %.1f ps" \
  $leaf_floor $leaf_mean_arrival [llength $flop_pins] $leaf_limit]
puts $handle "# leaf master_before master_after earliest_before_ps earliest_after_ps slew_before_ps slew_after_ps"
set changed 0
dict for {name leaf} $leaves {
  lassign [dict get $first $name] master_before earliest_before slew_before
  set master_after [[[dict get $leaf instance] getMaster] getName]
  if {$master_after eq $master_before} continue
  incr changed
  set pins [dict get $leaf pins]
  puts $handle [format "%s %s %s %.1f %.1f %.1f %.1f" $name $master_before $master_after \
    $earliest_before [leaf_earliest $pins] $slew_before [leaf_slew [dict get $leaf instance]]]
}
set arrivals [lmap pin $flop_pins {get_property $pin arrival_max_rise}]
puts $handle [format "# %d leaves changed; earliest %.1f to %.1f ps, mean %.1f to %.1f ps" \
  $changed $first_earliest [tcl::mathfunc::min {*}$arrivals] $leaf_mean_arrival [leaf_mean $arrivals]]
close $handle
puts [format "clock_leaves: %d leaves changed; earliest %.1f to %.1f ps, mean %.1f to %.1f ps" \
  $changed $first_earliest [tcl::mathfunc::min {*}$arrivals] $leaf_mean_arrival [leaf_mean $arrivals]]
