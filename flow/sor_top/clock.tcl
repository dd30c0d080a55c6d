# ======================================================================
# clock.tcl : sor_top clock trunk, trees and repair
# ======================================================================

source flow/lib/session.tcl
source flow/lib/finish.tcl
source flow/lib/ports.tcl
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
# Slice tree
# ----------------------------------------------------------------------
# A slice's registers see its clk pin's arrival plus the slice's own
# tree, whose mean and latest arrival the slice's SS views give. The
# slice pins should arrive that mean before the mean of the spine's
# registers.
set handle [open $slice_views/sor_slice_SS.latency]
regexp {mean_clock_arrival_ps\s+([-0-9.]+)} [read $handle] -> slice_latency
close $handle
if {![info exists slice_latency]} { error "no mean clock arrival in $slice_views/sor_slice_SS.latency" }
set handle [open [dict get $macro_libs sor_slice SS]]
regexp {max_clock_tree_path;cell_rise\(scalar\)\{values\("([-0-9.]+)"\)} \
  [regsub -all {\s+} [read $handle] {}] -> slice_tree_max
close $handle
if {![info exists slice_tree_max]} { error "no max_clock_tree_path in the slice's SS view" }

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------
# The memories and the slices come off the clock. The memories are hung
# on the register tree once it is built, and the slices on the trunk's
# own branch.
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
# Trunk geometry
# ----------------------------------------------------------------------
# The four slice pins stand at the spine's two edges, a southern and a
# northern pin on each side. The branch point stands on the spine's axis
# as near to the pins' center as the macros allow, and a column buffer on
# each side, at the middle height of its two pins, drives them over equal
# wires.
set pins {}
foreach slice $slices { lappend pins [pin_center [$slice findITerm clk]] }
set pin_xs [lmap pin $pins {lindex $pin 0}]
set pin_ys [lmap pin $pins {lindex $pin 1}]
set west_pin_x [tcl::mathfunc::min {*}$pin_xs]
set east_pin_x [tcl::mathfunc::max {*}$pin_xs]
set axis_x     [expr {($west_pin_x + $east_pin_x) / 2}]
set column_y   [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]

# Free bands on the axis between the macros that straddle it (halos
# included), as {bottom top}
proc axis_bands {x} {
  set edges [list [list -inf [microns [[[ord::get_db_block] getCoreArea] yMin]]]]
  foreach memory $::memories {
    set box [$memory getBBox]
    if {[microns [$box xMin]] > $x || [microns [$box xMax]] < $x} continue
    lappend edges [list [expr {[microns [$box yMin]] - $::macro_halo}] [expr {[microns [$box yMax]] + $::macro_halo}]]
  }
  lappend edges [list [microns [[[ord::get_db_block] getCoreArea] yMax]] inf]
  set edges [lsort -real -index 0 $edges]
  set bands {}
  foreach below [lrange $edges 0 end-1] above [lrange $edges 1 end] {
    lappend bands [list [lindex $below 1] [lindex $above 0]]
  }
  return $bands
}

proc nearest_band {bands y} {
  set best {}
  set best_distance inf
  foreach band $bands {
    set middle [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
    if {abs($middle - $y) < $best_distance} {
      set best_distance [expr {abs($middle - $y)}]
      set best $middle
    }
  }
  return $best
}
set branch_y [nearest_band [axis_bands $axis_x] $column_y]

# The trunk runs north from the port up the west channel, then east along
# the channel between the western slices, whose rows go on through the
# spine, and turns south on the axis to the branch point.
set channel_bottom 0
set channel_top    inf
foreach slice $slices {
  if {[lindex [pin_center [$slice findITerm clk]] 0] > $axis_x} continue
  set box [$slice getBBox]
  if {[microns [$box yMin]] < $column_y} {
    set channel_bottom [expr {max($channel_bottom, [microns [$box yMax]])}]
  } else {
    set channel_top [expr {min($channel_top, [microns [$box yMin]])}]
  }
}
set trunk_y [nearest_band [axis_bands $axis_x] [expr {($channel_bottom + $channel_top) / 2}]]

set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
puts [format "clock: axis at x %.3f um, columns at y %.3f um, trunk along y %.3f um, branch at y %.3f um" \
  $axis_x $column_y $trunk_y $branch_y]

# ----------------------------------------------------------------------
# Trunk sites
# ----------------------------------------------------------------------
# Every trunk buffer stands on a legal site chosen here, two sites clear
# of taps and macros on either side (its own padding and theirs), and is
# FIRM before legalization, so that the legalizer moves the spine's cells
# out of its way and never moves it.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc place_trunk_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  lassign [free_site $master $x $y] site_x site_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($site_x * $scale)}] [expr {round($site_y * $scale)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "clock: %-20s %-22s at %8.3f %8.3f %s" $name $master_name $site_x $site_y $orient]
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------
# The port's own driver sees only the wire to a buffer in the corner. The
# corner's rows hold 0.97 um between their two taps, which leaves room
# for a BUFx10 and the padding but not for a BUFx24.
set trunk_buffers {}
set corner [place_trunk_buffer BUFx10_ASAP7_75t_SL clktrunk_port [expr {$port_x - 0.8}] \
  [microns [[$block getCoreArea] yMin]]]
lappend trunk_buffers $corner

# Repeaters at the channel's mouth and at equal steps of 87 um along the
# trunk's path, the last one on the axis as the branch point. BUFx16f
# rather than BUFx24: on these wires the smaller buffer's lower intrinsic
# delay wins, and the four stages reached the slice pins 19 ps earlier.
set mouth_x  [expr {[microns [[$block getCoreArea] xMin]] + 0.12}]
set stages   3
set east_leg [expr {$axis_x - $mouth_x}]
set path     [expr {$east_leg + $trunk_y - $branch_y}]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set distance [expr {$path * $stage / $stages}]
  if {$distance <= $east_leg} {
    set x [expr {$mouth_x + $distance}]
    set y $trunk_y
  } else {
    set x $axis_x
    set y [expr {$trunk_y - ($distance - $east_leg)}]
  }
  set name [expr {$stage == $stages ? "clktrunk_branch" : "clktrunk_$stage"}]
  lappend trunk_buffers [place_trunk_buffer BUFx16f_ASAP7_75t_SL $name [expr {$x - 0.594}] [expr {$y - 0.135}]]
}
set branch_buffer [lindex $trunk_buffers end]

# The spine's root buffer stands beside the branch buffer and drives the
# root wire north to the spine's center, where the builder puts the root
# of its tree. It keeps that wire off the branch net, which then carries
# the two column wires alone. Its size sets the spine against the
# slices: a BUFx12f there reached the spine's registers 6 ps earlier than
# a BUFx24.
lassign [$branch_buffer getLocation] branch_x0 branch_y0
set spine_root [place_trunk_buffer BUFx12f_ASAP7_75t_SL clktrunk_spine \
  [expr {[microns $branch_x0] + 1.5}] [microns $branch_y0]]
lappend trunk_buffers $spine_root

# The port's net feeds the corner buffer alone, and the spine's root
# takes every register and clock gate.
set port_net [$block findNet clk]
set spine [new_clock_net clk_spine]
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm disconnect
  $iterm connect $spine
}
set trunk_nets [list $port_net]
set feed $port_net
foreach buffer [lrange $trunk_buffers 0 end-1] {
  [$buffer findITerm A] connect $feed
  set name [expr {$buffer eq $branch_buffer ? "clk_branch" : [string map {clktrunk clknet_trunk} [$buffer getName]]}]
  set feed [new_clock_net $name]
  [$buffer findITerm Y] connect $feed
  lappend trunk_nets $feed
}
set branch $feed
[$spine_root findITerm A] connect $branch
[$spine_root findITerm Y] connect $spine
lappend trunk_nets $spine

# ----------------------------------------------------------------------
# Spine tree
# ----------------------------------------------------------------------
# The builder follows the clock from its port through the trunk to the
# spine's root, and makes the spine's tree there with a subtree under
# each clock gate, balanced against the ungated registers. reg_clk gets
# its own tree from its port. The trunk's nets carry their own rule, so
# the builder adds none.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -dont_use_dummy_load -apply_ndr none

# ----------------------------------------------------------------------
# Slice columns
# ----------------------------------------------------------------------
# The first site east of the western slices' tap column, and its mirror
# image on the axis. The columns are BUFx24: BUFx16f and BUFx12f took the
# slice pins 4 and 5 ps earlier still.
set column_master BUFx24_ASAP7_75t_SL
set column_width [microns [[[ord::get_db] findMaster $column_master] getWidth]]
set column_x [expr {$west_pin_x + 2.2}]
set column_nets {}
foreach side {west east} x [list $column_x [expr {2 * $axis_x - $column_x - $column_width}]] {
  set column [place_trunk_buffer $column_master clktrunk_column_$side $x [expr {$column_y - 0.135}]]
  set net [new_clock_net clknet_trunk_column_$side]
  [$column findITerm A] connect $branch
  [$column findITerm Y] connect $net
  lappend column_nets $net
  lappend trunk_buffers $column
  lappend trunk_nets $net
}
foreach slice $slices {
  set east [expr {[lindex [pin_center [$slice findITerm clk]] 0] > $axis_x}]
  [$slice findITerm clk] connect [lindex $column_nets $east]
}

# ----------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------
# Twice the spacing on the trunk's nets. The width stays at the minimum:
# the kit's width table on M5 to M7 has no step between one and five
# times the minimum, and wide wires joined to minimum-width pins and vias
# broke the plain-rectangle rule of M4 and M5 in the slice's detailed
# route (run slice_route, sections 4 and 5).
create_ndr -name clock_trunk \
  -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -width   {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set trunk_rule [$block findNonDefaultRule clock_trunk]

# The branch net, which crosses the spine between the refill buffers,
# keeps the default rule, as do the column stages below. With the rule,
# the guides' global route spent all its 50 extra iterations on overflow
# by the south-east slice's edge and then dropped the rule from
# clk_branch and the east column stage itself, and the signal nets that
# it had moved meanwhile took the top's estimate from +1.1 to -1,283.2 ps
# setup and from +10.0 to -751.3 ps hold (trial T3). Without the rule on
# those two nets from the start, it needed 3 extra iterations and read
# -28.9 and -4.0 ps (run make_signoff, section 11).
foreach net $trunk_nets {
  if {[$net getName] eq "clk_branch"} continue
  $net setNonDefaultRule $trunk_rule
}

global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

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

# ----------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------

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

proc slice_arrivals {} {
  return [lmap slice $::slices {get_property [get_pins [$slice getName]/clk] arrival_max_rise}]
}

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
    if {$clock eq "clk"} { set spine_mean [mean $arrivals] }
  }
  foreach buffer $::trunk_buffers {
    set name [$buffer getName]
    puts $handle [format "%-24s in_ps %6.1f  out_ps %6.1f  slew_ps %5.1f" $name \
      [get_property [get_pins $name/A] arrival_max_rise] \
      [get_property [get_pins $name/Y] arrival_max_rise] \
      [get_property [get_pins $name/A] slew_max_rise]]
  }
  set pins [slice_arrivals]
  foreach slice $::slices arrival $pins {
    puts $handle [format "%-8s clk_arrival_ps   %.1f" [$slice getName] $arrival]
  }
  set target [expr {$spine_mean - $::slice_latency}]
  puts $handle [format "slices   pin_match_ps     %.1f" [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
  puts $handle [format "slices   tree_ps          %.1f" $::slice_latency]
  puts $handle [format "slices   target_ps        %.1f" $target]
  puts $handle [format "slices   offset_ps        %.1f to %.1f" \
    [expr {[tcl::mathfunc::min {*}$pins] - $target}] [expr {[tcl::mathfunc::max {*}$pins] - $target}]]
  puts $handle [format "slices   latest_ps        %.1f" [expr {[tcl::mathfunc::max {*}$pins] + $::slice_tree_max}]]
  foreach memory $::memories {
    if {[[$memory findITerm clk] getNet] eq "NULL"} continue
    puts $handle [format "%-36s clk_arrival_ps %.1f" [$memory getName] \
      [get_property [get_pins [$memory getName]/clk] arrival_max_rise]]
  }
  close $handle
  puts [read [open $file]]
}
report_clock_arrivals $reports/clock.arrivals.rpt

# ----------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------
# Sign-off holds each port register to the level's port skew around the
# mean of the registers. The builder hung the core reset's synchronizer
# (both stages, by the south edge) on a leaf 98 um away, and the slow
# leaf step put a buffer beside them: they arrived 58.3 ps after the mean
# at SS (top trial, run top_clock_trunk, section 7). A port register
# that arrives more than 15 ps after the mean here skips a stage: the
# buffer that drives its leaf net (a split buffer, if one stands beside
# it, with its loads) is fed from the net above that net's driver.

# Flip-flops that a port reaches, or that drive a port, directly or
# through one buffer. The loads of an output register's net are not port
# registers: counted as such, they took internal registers such as
# u_directory.stage3_done up the tree with the others, 33 in all, in a
# trial of the stage.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk reg_clk} || [$bterm getNet] eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set far [$inst findITerm [expr {$input ? "Y" : "A"}]]
      if {$far ne "NULL" && [$far getNet] ne "NULL"} { lappend nets [$far getNet] }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          dict set registers [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $registers]
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

# Slowest clock pin of a flip-flop, clock gate or macro on a clock net,
# at the slow corner. A move onto a higher net stays only while those pins
# read at most 45 ps, the slow leaf step's limit: moved up a stage, four
# port registers hung on a fifth-level net with a memory 50 um away and
# read 78 ps (trial of this stage in run make_signoff, section 12). The
# tree's own buffer inputs are left out: a slow one only delays its
# buffer, which the arrival already counts.
set move_slew_limit 45.0
proc net_pin_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string tolower [[$iterm getMTerm] getName]] ne "clk"} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

proc spine_mean {} {
  return [mean [lmap pin [register_clock_pins clk] {get_property $pin arrival_max_rise}]]
}

set clk_pins {}
foreach pin [register_clock_pins clk] { dict set clk_pins [get_full_name $pin] $pin }
# Up to three passes, a stage each: one stage took the synchronizer from
# 45.4 to 29.5 ps after the mean on a trial of this stage.
for {set pass 1} {$pass <= 3} {incr pass} {
  set mean_arrival [spine_mean]
  set moved {}
  foreach register [port_registers] {
    set name [$register getName]
    if {![dict exists $clk_pins $name/CLK]} continue
    set pin [dict get $clk_pins $name/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $mean_arrival + 15.0} continue
    set driver [clock_driver [$register findITerm CLK]]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
    # The buffer that the leaf net feeds: the split buffer where there is one
    set moving $driver
    if {[string match clkbuf_split_* [$driver getName]]} {
      set driver [clock_driver [$driver findITerm A]]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
    } else {
      set moving $register
    }
    if {[string match clktrunk* [$driver getName]]} continue
    set upper [[$driver findITerm A] getNet]
    if {[dict exists $moved [$moving getName]]} continue

    # The move is kept only where it brings the register nearer the mean:
    # neither the stage delay nor the driver's input arrival foretold the
    # new leaf wire (a third pass took a register from +18.6 to -41.4 ps
    # on a trial of this stage).
    set iterm [expr {$moving eq $register ? [$register findITerm CLK] : [$moving findITerm A]}]
    set lower [$iterm getNet]
    $iterm disconnect
    $iterm connect $upper
    estimate_parasitics -placement
    set landing [get_property $pin arrival_max_rise]
    set slew [net_pin_slew $upper]
    if {abs($landing - $mean_arrival) >= $arrival - $mean_arrival || $slew > $::move_slew_limit} {
      $iterm disconnect
      $iterm connect $lower
      estimate_parasitics -placement
      puts [format "clock: pass %d, port register %s at %.1f ps (mean %.1f) stays: %.1f ps a stage up, slew %.1f ps" \
        $pass $name $arrival $mean_arrival $landing $slew]
      continue
    }
    dict set moved [$moving getName] 1
    puts [format "clock: pass %d, port register %s from %.1f to %.1f ps (mean %.1f): %s moves from %s's net to %s" \
      $pass $name $arrival $landing $mean_arrival [$moving getName] [$driver getName] [$upper getName]]
  }
  puts "clock: pass $pass, [dict size $moved] late port registers' leaves moved up a stage"
  if {![dict size $moved]} break
  estimate_parasitics -placement
}
estimate_parasitics -placement
report_clock_arrivals $reports/clock.arrivals.rpt
set mean_arrival [spine_mean]
foreach register [port_registers] {
  if {![dict exists $clk_pins [$register getName]/CLK]} continue
  set pin [dict get $clk_pins [$register getName]/CLK]
  set offset [expr {[get_property $pin arrival_max_rise] - $mean_arrival}]
  if {abs($offset) > 15.0} {
    puts [format "clock: port register %s %+.1f ps from the mean" [$register getName] $offset]
  }
}

# ----------------------------------------------------------------------
# Subtree balance
# ----------------------------------------------------------------------
# The builder balances each clock gate's subtree against the ungated
# registers only coarsely, and the slow leaf step adds a stage under the
# leaves that it splits. On trial T6's clock stage the memory request
# registers under u_memory.u_data_gate arrived 35.7 ps before the spine's
# mean (their gate was clocked 50 to 80 ps before the other gates), and 33
# registers under split buffers by the spine's south edge up to 62 ps
# after it. On its routed and extracted database the same two groups were
# the ends of the 153.1 ps of skew across the hierarchy, and the early gate
# the last setup miss (mem_req_ready into its enable, -14.5 ps at SS, run
# make_signoff, section 12).
# A subtree's root is the nearest clock gate or split buffer above its
# registers. Where a root's registers arrive more than 10 ps after the
# spine's mean, the root climbs a stage (it is fed from the net above its
# driver, never out of a gated tree); where they arrive more than 10 ps
# before it, the root gets a stage ahead of its clock input, of the size
# that lands them nearest the mean. A change stays only where it brings
# the subtree nearer the mean.
set balance_limit 10.0
set stage_candidates {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
                      BUFx4f_ASAP7_75t_L  BUFx2_ASAP7_75t_L  BUFx4f_ASAP7_75t_R  BUFx2_ASAP7_75t_R
                      HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

proc root_input {root} {
  return [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
}

# Registers by subtree root, as a dict of root name to {root pins}
proc subtrees {} {
  set groups {}
  set roots {}
  foreach pin [register_clock_pins clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    set root ""
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [clock_driver $iterm]
      if {$driver eq ""} break
      if {[string match ICG* [[$driver getMaster] getName]] || [string match clkbuf_split_* [$driver getName]]} {
        set root $driver
        break
      }
      set iterm [$driver findITerm A]
      if {$iterm eq "NULL"} break
    }
    if {$root eq ""} continue
    dict set roots [$root getName] $root
    dict lappend groups [$root getName] $pin
  }
  set subtrees {}
  dict for {name pins} $groups {
    dict set subtrees $name [list [dict get $roots $name] $pins]
  }
  return $subtrees
}

# Names of the roots above a root. A root under another root that moves
# the same way waits, so that no subtree is moved twice.
proc root_ancestors {root} {
  set names {}
  set iterm [root_input $root]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [clock_driver $iterm]
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clkbuf_split_* [$driver getName]]} {
      lappend names [$driver getName]
    }
    set iterm [root_input $driver]
    if {$iterm eq "NULL"} break
  }
  return $names
}

proc subtree_offset {pins mean_arrival} {
  return [expr {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $mean_arrival}]
}

# Late roots, up to two stages each
for {set pass 1} {$pass <= 2} {incr pass} {
  set mean_arrival [spine_mean]
  set moves {}
  set late {}
  dict for {name entry} [subtrees] {
    lassign $entry root pins
    set offset [subtree_offset $pins $mean_arrival]
    if {$offset > $balance_limit} { dict set late $name [list $root $pins $offset] }
  }
  # Offsets as read before any move: each move retimes the subtrees below
  dict for {name entry} $late {
    lassign $entry root pins offset
    if {[llength [lmap ancestor [root_ancestors $root] {if {[dict exists $late $ancestor]} {set ancestor} else continue}]]} {
      puts [format "clock: pass %d, subtree %s at %+.1f ps waits for a root above it" $pass $name $offset]
      continue
    }
    set input [root_input $root]
    set driver [clock_driver $input]
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [string match clktrunk* [$driver getName]]} continue
    set lower [$input getNet]
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    lappend moves [list $name $input $lower $offset $pins]
  }
  if {![llength $moves]} break
  estimate_parasitics -placement
  set kept 0
  foreach move $moves {
    lassign $move name input lower offset pins
    set landing [subtree_offset $pins $mean_arrival]
    set slew [net_pin_slew [$input getNet]]
    if {abs($landing) >= $offset || $slew > $move_slew_limit} {
      $input disconnect
      $input connect $lower
      puts [format "clock: pass %d, subtree %s at %+.1f ps stays: %+.1f ps a stage up, slew %.1f ps" $pass $name $offset $landing $slew]
    } else {
      incr kept
      puts [format "clock: pass %d, subtree %s from %+.1f to %+.1f ps: its root climbs a stage" $pass $name $offset $landing]
    }
  }
  estimate_parasitics -placement
  puts "clock: pass $pass, $kept of [llength $moves] late subtrees moved up a stage"
  if {!$kept} break
}

# Early roots: a stage ahead of each, every candidate tried on all at once
set mean_arrival [spine_mean]
set stages {}
set index 0
set early {}
dict for {name entry} [subtrees] {
  lassign $entry root pins
  set offset [subtree_offset $pins $mean_arrival]
  if {$offset < -$balance_limit} { dict set early $name [list $root $pins $offset] }
}
dict for {name entry} $early {
  lassign $entry root pins offset
  if {[llength [lmap ancestor [root_ancestors $root] {if {[dict exists $early $ancestor]} {set ancestor} else continue}]]} {
    puts [format "clock: subtree %s at %+.1f ps waits for a root above it" $name $offset]
    continue
  }
  set input [root_input $root]
  lassign [$root getLocation] root_x root_y
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $stage_candidates 0]] clkbalance_$index]
  $stage setLocation $root_x $root_y
  $stage setPlacementStatus PLACED
  set net [new_clock_net clknet_balance_$index]
  set upper [$input getNet]
  [$stage findITerm A] connect $upper
  $input disconnect
  $input connect $net
  [$stage findITerm Y] connect $net
  lappend stages [list $name $stage $input $upper $net $offset $pins]
  incr index
}
if {[llength $stages]} {
  set best {}
  foreach candidate $stage_candidates {
    foreach entry $stages {
      [lindex $entry 1] swapMaster [[ord::get_db] findMaster $candidate]
    }
    estimate_parasitics -placement
    foreach entry $stages {
      lassign $entry name stage input upper net offset pins
      set landing [subtree_offset $pins $mean_arrival]
      if {abs($landing) < abs($offset) && [net_pin_slew $net] <= $move_slew_limit &&
          (![dict exists $best $name] || abs($landing) < abs([lindex [dict get $best $name] 1]))} {
        dict set best $name [list $candidate $landing]
      }
    }
  }
  foreach entry $stages {
    lassign $entry name stage input upper net offset pins
    if {[dict exists $best $name]} {
      lassign [dict get $best $name] candidate landing
      $stage swapMaster [[ord::get_db] findMaster $candidate]
      puts [format "clock: subtree %s from %+.1f to %+.1f ps behind a stage %s" $name $offset $landing $candidate]
    } else {
      $input disconnect
      $input connect $upper
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      puts [format "clock: subtree %s at %+.1f ps stays: no stage brings it nearer" $name $offset]
    }
  }
  global_connect
  estimate_parasitics -placement
}
report_clock_arrivals $reports/clock.arrivals.rpt

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------
# Nearest leaf of the ungated register tree for each memory: a tree
# buffer outside the gated trees that drives clock pins
# The ungated tree's buffers are named clkbuf_<level>_<index>..._<root>_regs.
# A filter on gated_clk alone let memory refill_b hang on a leaf of the
# gated tree u_memory.data_clk, and sign-off's equivalence check and
# gate-level simulation failed on it (make signoff of commit f45d93d,
# run make_signoff, section 4).
set register_tree "[$spine getName]_regs"
set leaves {}
foreach inst [$block getInsts] {
  if {![regsub {^clkbuf_[0-9_]+(_f_)?} [$inst getName] {} tree] || $tree ne $register_tree} continue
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
if {![llength $leaves]} { error "clock: no leaf of the register tree $register_tree" }
# Each memory is clocked a stage ahead of the registers around it, from
# the net that feeds one of its four nearest leaves. The macros ask for
# 50 ps of hold on their inputs. On the leaf itself they were clocked 11
# to 48 ps after the spine's mean, the clock stage's hold repair stopped
# at its cap of 3,869 buffers with -23.4 ps left, and the cells beside the
# south refill buffer's pins, where the detailed router's violations
# stayed, filled 74% of the area. A stage ahead, they came 6 to 13 ps
# before the mean, and the repair ended at -0.2 ps with 3,340 buffers (top
# trials on commit 00a0869).
# The memories are hung once the leaves are split and the subtrees
# balanced, which change the feed nets' loads, and each takes the feed net
# that lands its clock pin nearest 10 ps before the mean with at most 45 ps
# of slew. On the nearest leaf's feed net alone, refill buffer B's pin read
# 129.9 ps of slew at SS, 93 um from the net's driver (trial of this stage
# in run make_signoff, section 12).
set memory_target [expr {[spine_mean] - 10.0}]
set memory_buffers 0
foreach memory $memories {
  lassign [pin_center [$memory findITerm clk]] x y
  set ranked {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    lappend ranked [list [expr {abs([microns $leaf_x] - $x) + abs([microns $leaf_y] - $y)}] $leaf]
  }
  set feeds {}
  foreach entry [lsort -real -index 0 $ranked] {
    set feed [[[lindex $entry 1] findITerm A] getNet]
    if {![dict exists $feeds [$feed getName]]} { dict set feeds [$feed getName] [list $feed {*}$entry] }
    if {[dict size $feeds] == 4} break
  }
  set best ""
  set clk_pin [get_pins [$memory getName]/clk]
  dict for {name entry} $feeds {
    lassign $entry feed distance leaf
    [$memory findITerm clk] connect $feed
    estimate_parasitics -placement
    set arrival [get_property $clk_pin arrival_max_rise]
    set slew [get_property $clk_pin slew_max_rise]
    [$memory findITerm clk] disconnect
    set score [list [expr {$slew > 45.0 ? $slew : 0.0}] [expr {abs($arrival - $memory_target)}]]
    puts [format "clock: %s on %s (%s, %.1f um away): %.1f ps, slew %.1f ps" \
      [$memory getName] $name [$leaf getName] $distance $arrival $slew]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
        ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
      set best [list $score $feed]
    }
  }
  [$memory findITerm clk] connect [lindex $best 1]
  puts "clock: [$memory getName] on [[lindex $best 1] getName]"
  if {[lindex $best 0 0] == 0.0} continue

  # Where every feed net is too slow at the pin, the memory gets a buffer
  # of its own beside its pin, which climbs a stage where that lands it
  # nearer the target. Refill buffer B's pin, by the spine's south edge,
  # read 98 to 205 ps on its four feed nets (trial of this stage in run
  # make_signoff, section 12).
  set feed [lindex $best 1]
  set clk_iterm [$memory findITerm clk]
  lassign [pin_center $clk_iterm] pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_memory_[incr memory_buffers]]
  $buffer setLocation [expr {round($pin_x * [$block getDbUnitsPerMicron])}] [expr {round($pin_y * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  set net [new_clock_net clknet_memory_[$buffer getName]]
  $clk_iterm disconnect
  $clk_iterm connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $feed
  estimate_parasitics -placement
  set arrival [get_property $clk_pin arrival_max_rise]
  set driver [clock_driver [$buffer findITerm A]]
  if {$arrival > $memory_target + 10.0 && $driver ne "" && [$driver findITerm A] ne "NULL" &&
      ![string match clktrunk* [$driver getName]]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set landing [get_property $clk_pin arrival_max_rise]
    if {abs($landing - $memory_target) >= abs($arrival - $memory_target)} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
    }
  }
  puts [format "clock: %s behind %s on %s: %.1f ps, slew %.1f ps" [$memory getName] [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] [get_property $clk_pin arrival_max_rise] [get_property $clk_pin slew_max_rise]]
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Idle tree buffers
# ----------------------------------------------------------------------
# A climb can leave the buffer it left without a load: on trial T7, 24
# tree buffers drove nothing, had no extracted wire, and the own flat
# checks stopped on them (run make_signoff, section 12). Such buffers go,
# with any buffer above that they leave idle in turn.
set idle_removed 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf|clkbalance)} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      incr loads [llength [$net getBTerms]]
    }
    if {!$loads} { lappend idle $inst }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr idle_removed
  }
}
puts "clock: $idle_removed idle tree buffers removed"
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Column stage
# ----------------------------------------------------------------------
# The slice pins are due at the spine's mean less the slice's own tree.
# That mean is known only once the spine's tree stands, and it moved from
# 511 to 529 ps between trials of this stage, which left the pins 23 and
# 37 ps early. Where they are more than 10 ps early, both columns get a
# buffer ahead of their own, of the size that lands the pins nearest
# their target. The site is chosen for the widest candidate, so that any
# of them fits it.
proc slice_offset {} {
  set pins [slice_arrivals]
  return [expr {[mean $pins] - ([spine_mean] - $::slice_latency)}]
}

set offset [slice_offset]
puts [format "clock: slice pins %+.1f ps from their target" $offset]
if {$offset < -10.0} {
  # The delay cells come last. On trial T6's placement, BUFx2_R left the
  # pins 10.7 ps early and HB1xp67_L 1.7 ps (run make_signoff, section 11).
  set candidates $stage_candidates
  set stages {}
  foreach side {west east} {
    set column [$block findInst clktrunk_column_$side]
    lassign [$column getLocation] column_x column_y
    set stage [place_trunk_buffer [lindex $candidates 0] clktrunk_column_stage_$side \
      [expr {[microns $column_x] - 1.0}] [microns $column_y]]
    set net [new_clock_net clknet_trunk_column_stage_$side]
    [$stage findITerm A] connect $branch
    [$column findITerm A] disconnect
    [$column findITerm A] connect $net
    [$stage findITerm Y] connect $net
    lappend stages $stage
  }
  set best ""
  set best_offset $offset
  foreach candidate $candidates {
    foreach stage $stages {
      $stage swapMaster [[ord::get_db] findMaster $candidate]
    }
    estimate_parasitics -placement
    set trial [slice_offset]
    puts [format "clock: column stage %-22s slice pins %+.1f ps" $candidate $trial]
    if {abs($trial) < abs($best_offset)} {
      set best $candidate
      set best_offset $trial
    }
  }
  if {$best eq ""} {
    foreach stage $stages side {west east} {
      set column [$block findInst clktrunk_column_$side]
      set net [[$stage findITerm Y] getNet]
      [$column findITerm A] disconnect
      [$column findITerm A] connect $branch
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
    }
    puts "clock: no column stage"
  } else {
    foreach stage $stages {
      $stage swapMaster [[ord::get_db] findMaster $best]
      lappend trunk_buffers $stage
    }
    puts [format "clock: column stage %s, slice pins %+.1f ps" $best $best_offset]
  }
  global_connect
  estimate_parasitics -placement
  report_clock_arrivals $reports/clock.arrivals.rpt
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
# Both corners are loaded. The memories need about 50 ps of hold at every
# corner, and the setup margin covers what routing and extraction move.
# The scan chains link neighbours across the 70 ps spread of the tree,
# so full hold repair took 18,000 buffers, which the spine's rows could
# not hold.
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
