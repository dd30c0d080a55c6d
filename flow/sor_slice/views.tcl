# ======================================================================
# views.tcl : sor_slice abstract and timing view of one corner
# ======================================================================

source flow/lib/session.tcl
source flow/sor_slice/setup.tcl
source flow/lib/abstract.tcl

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output.
set corner $::env(CORNER)
set scene  [string tolower $corner]

# The views of the routed slice, or early views of the clock stage, with
# which the top can be placed and routed while the slice routes. The
# abstract is the same at both stages (one obstruction a layer over the
# whole slice, pins fixed at the floorplan); the timing views differ.
set stage final
if {[info exists ::env(VIEW_STAGE)]} { set stage $::env(VIEW_STAGE) }
if {$stage ni {final clock}} { error "VIEW_STAGE: final or clock, not $stage" }
set views  [expr {$stage eq "final" ? "$build_dir/views" : "$build_dir/views_clock"}]
file mkdir $views

read_db $build_dir/$stage.odb
read_timing_views $macros $macro_libs [list $scene $corner]
set_parasitic_layers

# The view is written against the routed tree, without a driving cell on
# clk, which would add its delay to every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $flow_sdc
if {$stage eq "final"} {
  read_spef -corner $scene $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# The mean clock arrival at the slice's registers from its clk pin, which
# the top's tree allows for when it matches the slice pins to the spine.
set handle [open $views/${design}_$corner.latency w]
puts $handle [format "mean_clock_arrival_ps %.1f" [mean_clock_arrival clk]]
close $handle

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract $views/$design.lef
}
