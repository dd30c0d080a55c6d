# ======================================================================
# view_hold_trial.tcl : slice input slacks at the top after hold-cell swaps
# ======================================================================
# Not part of the build. Opens the top's final database and extraction
# as the top's ECO does (each slice one timing view, slow and fast
# corners), and prints the hold and setup slack at the slices' vin1_valid
# pins and the top's worst slacks, as built and with the cells of the
# file SWAPS ("instance master" lines, '#' for comments) swapped.
# Usage, from the project's root with a built top:
#   SWAPS=runs/trials/swaps_vin_hold_lvt.txt openroad -exit runs/trials/view_hold_trial.tcl
source flow/lib/session.tcl
source flow/lib/route.tcl
source flow/lib/finish.tcl
source flow/sor_top/setup.tcl
set ::clock_tree_built 1
open_stage $build_dir/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_parasitics $build_dir/final.spef {ss ff}
proc show {tag} {
  foreach name {u_slice0/vin1_valid u_slice1/vin1_valid u_slice2/vin1_valid u_slice3/vin1_valid} {
    set pin [get_pins $name]
    puts [format "%s %s hold %.1f setup %.1f" $tag $name [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  puts [format "%s worst hold %.1f setup %.1f" $tag [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
show built
set handle [open $::env(SWAPS)]
foreach line [split [string trim [read $handle]] \n] {
  if {[string match #* $line]} continue
  lassign $line name master
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
close $handle
show swapped
