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
# M1 to M4, so the upper layers keep all or most of their tracks. With a
# quarter of M2 and a fifth of M3 held back, the clock nets detoured: the
# latest register's clock came 546 ps after the port on the global routes
# against 470 ps with the reserves below (run slice_route, section 9).
set adjustments {M2 0.15 M3 0.10 M4 0.05 M5 0.05 M6 0}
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
