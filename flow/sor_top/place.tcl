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

# Every signal port whose net reaches a standard cell gets a buffer of its
# own beside the port, so that no port meets logic directly; ports wired
# to slice or memory pins alone keep their direct wire. The buffers are
# kept from later repairs.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk reg_clk}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { set logic 1; break }
  }
  if {!$logic} continue
  lassign [$bterm getFirstPinLocation] found x y
  set name portbuf_[llength $port_buffers]
  insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name $name \
    -location [list [microns $x] [microns $y]]
  lappend port_buffers $name
}
puts "place: [llength $port_buffers] port buffers"
set_dont_touch [get_cells $port_buffers]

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
