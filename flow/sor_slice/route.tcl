# ======================================================================
# route.tcl : sor_slice global and detailed routing with fill
# ======================================================================

source flow/lib/session.tcl
source flow/lib/route.tcl
source flow/sor_slice/setup.tcl

set ::clock_tree_built 1
open_stage $build_dir/clock.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# Horizontal wires cross the bank row on M6 alone, since the banks block
# M1 to M4, so the upper layers keep most of their tracks. Smaller
# reserves (M2 15%, M3 10%, M4 and M5 5%, M6 none) gave the clock nets
# shorter routes (latest register 470 ps after the port against 546 ps),
# but the detailed route then converged slowly at the west edge's port
# buffers and at the south end of the channel between banks 2 and 3
# (699 violations after 17 iterations, then 3,229), where these reserves
# had 543 after 8 (run slice_route, section 10).
set adjustments {M2 0.25 M3 0.20 M4 0.10 M5 0.10 M6 0.05}
route_globally $adjustments $reports/route.congestion.rpt
estimate_parasitics -global_routing
report_stage route_global

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------
repair_incrementally {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 8 -max_buffer_percent 30
}
estimate_parasitics -global_routing
report_stage route_repair

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check is kept as a record only.
check_antennas -report_file $reports/route.antenna.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
route_detailed $reports/route.drc.rpt
write_db $build_dir/route.odb
fill_rows

save_stage route
