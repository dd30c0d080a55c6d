# ======================================================================
# floorplan.tcl : sor_slice outline, banks, pins, taps and grid
# ======================================================================

source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/sor_slice/setup.tcl

read_physical_views $macros
read_timing_views $macros
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------
# Banks 0 and 2 are mirrored, so each pair faces its channel with both
# pin edges. Banks 1 and 2 stand back to back.
set banks [block_instances fakeram_256x128]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]

set x [expr {$core_margin + $input_zone}]
set bank_x {}
lappend bank_x $x
set x [expr {$x + $bank_width + $channel_width}]
lappend bank_x $x
set x [expr {$x + $bank_width + $back_gap}]
lappend bank_x $x
set x [expr {$x + $bank_width + $channel_width}]
lappend bank_x $x

foreach bank $banks x $bank_x orientation {MY R0 MY R0} {
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orientation
  $bank setPlacementStatus FIRM
}

# No cells in the strips above and below the two middle banks. The banks
# block M1 to M4, so these strips carry every horizontal M2 and M4 wire
# between the channels. With cells in them, the read multiplexers of the
# page link table sat in the northern strip between their registers in
# the west zone and east of bank 2, and the global route ended with 279
# overflows above bank 1 (run slice_route, section 9).
set middle_banks [lrange $banks 1 2]
set strip_x0 [microns [[[lindex $middle_banks 0] getBBox] xMin]]
set strip_x1 [microns [[[lindex $middle_banks 1] getBBox] xMax]]
set bank_top [microns [[[lindex $middle_banks 0] getBBox] yMax]]
set strips [list [list $strip_x0 $bank_top $strip_x1 $core_top] \
  [list $strip_x0 $core_margin $strip_x1 $bank_y]]
foreach strip $strips {
  create_blockage -region $strip
}
puts "floorplan: strips x $strip_x0 to $strip_x1 kept free of cells"


# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Vertex streams on the outer (west) edge, links on the inner (east) edge.
# clk and rst_n sit at the inner edge's south end. The northern slices face
# the channel between slices with this corner, so the top's trunk branches
# midway between the four clock pins.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [ports_matching vin0_*] -region left:$middle-$core_top
set_io_pin_constraint -pin_names [ports_matching vin1_*] -region left:$core_margin-$middle

set inner [ports_matching {*}]
foreach name [ports_matching {vin0_* vin1_* clk rst_n}] {
  set inner [lsearch -all -inline -not -exact $inner $name]
}
set_io_pin_constraint -pin_names $inner -region right:6-$core_top

# The location is the pin's center, so it stands half a pin inside the
# edge, on an M4 track (0.012 um + n x 0.048 um).
set pin_x [expr {$die_width - 0.048}]
place_pin -pin_name clk   -layer M4 -location [list $pin_x 2.028] -pin_size {0.096 0.024}
place_pin -pin_name rst_n -layer M4 -location [list $pin_x 3.036] -pin_size {0.096 0.024}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The tap command cuts the rows in the strips but still puts tap cells
# there, outside any row; they are taken out again.
set removed 0
foreach inst [block_instances TAPCELL*] {
  lassign [$inst getLocation] x y
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {[microns $x] >= $x0 && [microns $x] < $x1 && [microns $y] >= $y0 && [microns $y] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "floorplan: $removed tap cells taken out of the strips"

# ----------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------
replace_scan_flops $scan_excluded scan_en

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
source flow/sor_slice/pdn.tcl

save_stage floorplan
