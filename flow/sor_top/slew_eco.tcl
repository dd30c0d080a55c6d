# ======================================================================
# slew_eco.tcl : sor_top last pass, slew misses that the extraction reads
# ======================================================================
# The ECO passes (eco.tcl) run repair_design only where the extraction
# reads a slew miss, and then judge what is left by the incremental
# global route's estimate: split_slow_nets takes the pins that the
# estimate still reads over their limit. On the top of commit 7dbeb30 the
# estimate read none after the second and third passes, while their
# extractions read 36 and 32 pins over (scan enable pins of the packers'
# registers and of mem_req_addr, up to 333.8 ps at FF against 320), and
# sign-off's electrical check failed on those 32 (run make_signoff,
# section 19).
#
# This pass reads the third pass's database and extraction, and gives
# the pins that the extraction reads over their limit buffers of their
# own (split_slow_nets) without asking the estimate. Where the extraction
# reads none, it writes the database again unchanged.

source flow/lib/session.tcl
source flow/lib/route.tcl
source flow/lib/finish.tcl
source flow/sor_top/setup.tcl

set ::clock_tree_built 1
open_stage $build_dir/eco3.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

read_parasitics $build_dir/eco3.spef {ss ff}
report_stage slew_before

set slow_pins [slew_violators]
puts "slew_eco: [llength $slow_pins] pins over their slew limit on the extraction of eco3"
if {[llength $slow_pins]} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  puts "slew_eco: [split_slow_nets $slow_pins] buffers"

  # Only the new cells may move.
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every net of a new or moved cell loses its wire and is routed again.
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
  puts "slew_eco: [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion
  route_eco $reports/slew_eco.drc.rpt $route_adjustments 32
  fill_rows
}

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------
save_stage final
write_def $build_dir/final.def

read_extracted $build_dir/final.spef {ss ff}
report_stage final
set left [sta::max_slew_violation_count]
puts "slew_eco: $left pins over their slew limit on the extraction of final"
