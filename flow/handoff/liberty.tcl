# ======================================================================
# liberty.tcl : timing model of a routed level, one mode and corner
# ======================================================================

source flow/handoff/setup.tcl

# One corner a session: with several loaded, the fast view would take
# the slow corner's clock-to-output and hide hold at the next level.
set mode   $::env(MODE)
set corner $::env(CORNER)
set scene  [string tolower $corner]

read_db $build_dir/final.odb
read_timing_views $macros [handoff_macro_libs $mode] [list $scene $corner]
set_parasitic_layers

# The model is written against the routed tree and, as the flow writes
# the slice's views, without a driving cell on the clocks.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints constraints/$design.$mode.sdc
read_spef -corner $scene $handoff/spef/$corner.spef

file mkdir $handoff/liberty
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $handoff/liberty/${design}_${mode}_$corner.lib
