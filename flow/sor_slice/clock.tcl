# ======================================================================
# clock.tcl : sor_slice clock tree and repair against the built tree
# ======================================================================

source flow/lib/session.tcl
source flow/sor_slice/setup.tcl

open_stage $build_dir/place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
# Every switching port meets a buffer and nothing else. test_mode, held by
# case analysis, is left bare, as it is constant in every mode.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_SL
repair_design -slew_margin 20 -cap_margin 20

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
# Tree
# ----------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# Each bank gets a buffer of its own beside its clock pin, fed from the
# net above the nearest leaf of the register tree, so that it arrives with
# the registers. Hung on a leaf directly, bank 3 loaded it with 23 um of
# wire, and the leaf's other clock pins read 80 ps of slew at TT.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf*_clk_regs [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
foreach bank $banks {
  set pin [[$bank findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  [$bank findITerm clk] connect [[$nearest findITerm A] getNet]

  # The pins face the channel, beyond the halo.
  set bank_box [$bank getBBox]
  set side [expr {$x < ([$bank_box xMin] + [$bank_box xMax]) / 2 ? -1 : 1}]
  set buffer_x [expr {[microns $x] + $side * ($macro_halo + 0.6)}]
  insert_buffer -load_pins [list [$bank getName]/clk] -buffer_cell BUFx12f_ASAP7_75t_SL \
    -location [list $buffer_x [microns $y]] -buffer_name clkbuf_[$bank getName]
  puts "clock: [$bank getName] below [$nearest getName], [format %.1f [microns $distance]] um away"
}

# The clock pin sits at the die's corner. The roots that the builder
# places near the middle of the sinks loaded the port with 32 fF of wire
# (86 ps behind the port's driver), so the pin gets its own buffer.
insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_SL \
  -location [list [expr {$die_width - 1.8}] 2.0] -buffer_name clkbuf_pin -net_name clk_pin

# The wire from the pin's buffer to the root crosses half the slice: on the
# global routes it put 237 ps between the two. Repeaters every 50 um took
# the root to 159 ps after the port (run slice_route, section 9).
repair_clock_nets -max_wire_length 50

# Clock wires keep the default rule. Wide wires stalled the detailed
# route on the kit's plain-rectangle rule for M4 and M5 (run slice_route,
# sections 3 to 7). With twice the spacing, on every clock net or on the
# builder's own choice of nets, the netlist with the reset synchronizer
# stopped the global router (GRT-0229) or left the clock nets detouring
# around the rule's wider tracks: registers clocked 247 to 502 ps after
# the port on the global routes, against 298 to 364 ps at placement
# (run slice_route, section 9).

set_placement_padding -global -left 1 -right 1
detailed_placement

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
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $reports/clock.arrivals.rpt
report_stage clock
save_stage clock
