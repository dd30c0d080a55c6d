# ======================================================================
# gplace.tcl : sor_top global placement and scan chains
# ======================================================================

source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/sor_top/setup.tcl

open_stage $build_dir/floorplan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every signal port whose net reaches a standard cell gets a buffer of its
# own, so that no port meets logic directly (sign-off found 110 ports
# without one); ports wired to slice or memory pins alone keep their
# direct wire. The buffers start at their ports and are spread by global
# placement: put down beside their ports after it, those of the memory
# ports under the south refill buffer overflowed global routing there.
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
puts "gplace: [llength $port_buffers] port buffers"
set_dont_touch [get_cells $port_buffers]

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

stitch_scan_chains $scan_chains $first_stages

save_stage gplace
