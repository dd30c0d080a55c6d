# ======================================================================
# route.tcl : sor_top global and detailed routing with fill
# ======================================================================

source flow/lib/session.tcl
source flow/lib/route.tcl
source flow/sor_top/setup.tcl

set ::clock_tree_built 1
open_stage $build_dir/clock.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# The slices block M1 to M6, so wires that cross them have M7 alone, and
# M7 also carries a supply pair every 5.4 um.
set adjustments {M2 0.25 M3 0.20 M4 0.10 M5 0.10 M6 0.05 M7 0.05}
route_globally $adjustments $reports/route.congestion.rpt
estimate_parasitics -global_routing
report_stage route_global

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------
# Setup repair inside an incremental global route stopped with GRT-0228
# (an edge's usage read 65535, the counter's limit), so the top goes to
# detailed routing with the repairs of the clock stage.

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check is kept as a record only.
check_antennas -report_file $reports/route.antenna.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
# The slices' pins lie on the top's M4 tracks (the floorplan checks it),
# and the router reaches each of them in the plane of M4 from outside the
# slice, so the slices are routed with their own abstract. (A run-time
# copy whose M3 to M5 obstructions stopped 0.5 um inside the edges, used
# while the north slices stood off the tracks, let top wires and vias
# into the slices. On that copy and the clock stage's abstract, which
# also left about 1 um open along the slices' north and south edges,
# sign-off found 17 shorts between top nets and the slices' wires.)
route_detailed $reports/route.drc.rpt
fill_rows

save_stage route
