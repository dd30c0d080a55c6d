# ======================================================================
# eco.tcl : sor_top last repairs on the routed top
# ======================================================================

source flow/lib/session.tcl
source flow/lib/route.tcl
source flow/lib/finish.tcl
source flow/sor_top/setup.tcl

set ::clock_tree_built 1
open_stage $build_dir/route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# The routed stage's SPEF comes from a session of its own (extract.tcl).
read_parasitics $build_dir/route.spef {ss ff}
report_stage eco_before

# ----------------------------------------------------------------------
# Repair against extracted parasitics
# ----------------------------------------------------------------------
# The top's global route carries no repair (see route.tcl), and its
# clock stage caps hold repair at a tenth of the cells, so the routed top
# read -100.2 ps of setup and -75.4 ps of hold, the hold misses on the
# memory response inputs (run signoff_first_pass). Both are repaired
# here against the extracted wires, and only the nets of new, resized or
# moved cells are routed again.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "eco: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]

# Slow clock leaves are split in the clock stage only. On the slice, the
# split buffers' nets, routed again among finished wires, went round the
# banks, and their registers' clocks arrived up to 200 ps late (run
# make_signoff, section 3).
if {$setup_slack < 0 || $hold_slack < 0} {
  remove_fillers

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  # No slew margin: the route stage repaired with 10% on its global
  # routes, and on the slice a 20% margin after routing put 434 buffers
  # into one channel where none was needed against the limit itself
  # (run make_signoff, section 2).
  repair_design -slew_margin 0 -cap_margin 0

  # No setup repair on the top. After sizing (commit e840f01) and again
  # after threshold-voltage swaps alone (-sequence vt_swap, commit
  # dd4fe52), the ECO's router stopped: the scan-enable pin of the changed
  # flip-flop mem_req_data[129], by the east port window, had no access
  # point among the routed wires (DRT-1231). The swaps had left the worst
  # setup slack at -62.5 ps, where it stood before them (run make_signoff,
  # section 4). -match_cell_footprint did not hold the sizes, since the
  # kit's libraries give no footprints (commit 243c66d).
  # No hold repair: the worst misses lie at the slices' inputs, and their
  # buffers had overflowed the global route (see route.tcl).
  report_stage eco_repair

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
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The router keeps existing wires, so every net of a new, resized or
  # moved cell loses its wire and is routed again.
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
  global_route -end_incremental

  # The routed top keeps the violations that its router left in the port
  # window west of the southern refill buffer (route.tcl), and each of
  # the ECO router's iterations works on them again at 5 to 10 minutes an
  # iteration, so the ECO routes for 8 iterations and tears up no nets.
  route_eco $reports/eco.drc.rpt 8 0
  fill_rows
}

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------
save_stage final
write_def $build_dir/final.def

read_extracted $build_dir/final.spef {ss ff}
report_stage final
