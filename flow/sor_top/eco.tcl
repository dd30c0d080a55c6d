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
# Repair against extracted parasitics: none on this pass
# ----------------------------------------------------------------------
# The routed top is kept as it is. Its ECO router stopped three times in
# its first iteration (DRT-1231): the scan-enable pin of flip-flop
# mem_req_data[129], by the east port window, had no access point among
# the routed wires. It stopped after setup sizing (commit e840f01), after
# threshold-voltage swaps alone (commit dd4fe52), and after a slew repair
# alone (30 buffers, one cell resized; commit faef641), so the ECO's
# changes cannot be routed on this database; the setup repair that was
# left had not moved the worst setup slack (-62.5 ps). Hold is not repaired on
# the top (see route.tcl). The ECO's earlier repair script is in the
# history of this file (commit faef641); its routing helpers stay in
# flow/lib/finish.tcl for the slice.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "eco: setup %.1f ps, hold %.1f ps, no repair" [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------
save_stage final
write_def $build_dir/final.def

read_extracted $build_dir/final.spef {ss ff}
report_stage final
