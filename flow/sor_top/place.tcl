# ======================================================================
# place.tcl : sor_top repair and detailed placement
# ======================================================================

source flow/lib/session.tcl
source flow/sor_top/setup.tcl

open_stage $build_dir/gplace.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------
remove_buffers

# The port buffers of global placement are kept (dont_touch) through
# the buffer removal and repairs.
repair_design -slew_margin 20 -cap_margin 20

# ----------------------------------------------------------------------
# Legal placement and setup repair
# ----------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement

# A second pass on legal positions, held to a wider margin, closes what
# legalization moved.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
