# ======================================================================
# floorplan.tcl : sor_top outline, slices, spine memories, pins, grid
# ======================================================================

source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/sor_top/setup.tcl

read_physical_views [lrange $macros 0 end-1] [list $slice_lef]
read_timing_views $macros $macro_libs
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $dont_use_cells

proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
set slices      [block_instances sor_slice]
set slice_width  [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]

set slice_pitch [expr {floor(($slice_height + $slice_gap_limit) / $slice_step + 1e-6) * $slice_step}]
set slice_gap   [expr {$slice_pitch - $slice_height}]
puts [format "floorplan: slice pitch %.3f um, gap %.3f um" $slice_pitch $slice_gap]
set die_width  [on_grid [expr {2 * $outer_channel + 2 * $slice_width + $spine_width}] 0.054]
set die_height [on_grid [expr {2 * $edge_margin + 2 * $slice_height + $slice_gap}] 0.27]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------
# Slices 0 and 1 stand west (R0), 2 and 3 east (MY), so that every outer
# edge faces out. Even slices are the southern ones.
set west_x  [on_grid $outer_channel 0.054]
set east_x  [on_grid [expr {$die_width - $outer_channel - $slice_width}] 0.054]
set south_y [on_grid $edge_margin 0.27]
set north_y [on_grid [expr {$south_y + $slice_pitch}] 0.001]


foreach slice $slices x [list $west_x $west_x $east_x $east_x] \
        y [list $south_y $north_y $south_y $north_y] orientation {R0 R0 MY MY} {
  place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orientation -exact
  $slice setPlacementStatus FIRM
}

# Every signal pin of a slice lies on M4 and must be centred on one of the
# top's M4 tracks, or the router reaches it only with jogs.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m4_grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0]
lassign $m4_grid m4_origin m4_count m4_step
foreach slice $slices {
  set off_track 0
  foreach iterm [$slice getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_step} { incr off_track }
  }
  if {$off_track} {
    error "floorplan: [$slice getName] has $off_track pins off the M4 tracks"
  }
}
puts "floorplan: every slice pin on an M4 track (step [expr {double($m4_step) / $dbu}] um)"

# The channels between and beside the slices carry wires, the clock trunk
# and the port buffers. Global placement keeps the spine's logic out of
# them, since it spilled there at the spine's density.
set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
set gap_bottom [expr {$south_y + $slice_height}]
set spine_left  [expr {$west_x + $slice_width}]
set spine_right [expr {$spine_left + $spine_width}]
create_blockage -soft -region [list $core_margin $gap_bottom $spine_left $north_y]
create_blockage -soft -region [list $spine_right $gap_bottom $core_right $north_y]
create_blockage -soft -region [list $core_margin $core_margin $west_x $core_top]
create_blockage -soft -region [list [expr {$east_x + $slice_width}] $core_margin $core_right $core_top]

# ----------------------------------------------------------------------
# Spine memories
# ----------------------------------------------------------------------
# North to south under the capture zone: patch directory, spill directory,
# refill buffers A and B. Each is centred in the spine with its pins
# facing west, so that both slice columns keep their pin access.
#
# The southern refill buffer is not mirrored to face east. Mirrored, global
# placement still put every cell on its data pins west of it, and the
# buffers share their write data and merge their read data, so 512 nets
# crossed the spine through the 6 um gap between the buffers; the ECO's
# route among the finished wires stalled there near 2,000 violations
# (trial T5 and the make signoff of commit 55aa911, run make_signoff,
# section 11).
set spine_center [expr {$spine_left + $spine_width / 2}]
set top_y [expr {$die_height - $core_margin - $capture_zone}]

foreach master {fakeram7_256x32 fakeram7_128x64 fakeram7_64x256} {
  foreach memory [block_instances $master] {
    set width  [microns [[$memory getMaster] getWidth]]
    set height [microns [[$memory getMaster] getHeight]]
    set x [on_grid [expr {$spine_center - $width / 2}] 0.054]
    set y [on_grid [expr {$top_y - $height}] 0.27]
    place_macro -macro_name [$memory getName] -location [list $x $y] -orientation R0
    $memory setPlacementStatus FIRM
    set top_y [expr {$y - $macro_gap}]
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Each vertex port faces the slice pin that it feeds, straight across the
# outer channel.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match vin* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sor_slice"} continue
    set box [$iterm getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {[microns [$box xMin]] < $spine_center ? 0 : $die_width}]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] \
      -pin_size {0.096 0.024} -force_to_die_boundary
  }
}

# The clock enters at the southwest corner.
place_pin -pin_name clk -layer M5 -location {2.0 0} -pin_size {0.024 0.096} -force_to_die_boundary

set_io_pin_constraint -pin_names [ports_matching {cap_*}] \
  -region top:$spine_left-$spine_right
# The memory, register and test ports stand on the south edge of the
# spine, in the two windows beside the southern refill buffer, so that
# each wire runs north into the spine's rows. Under the slices' corners
# and under the buffer, 1 to 5 um above the edge, their wires had to run
# sideways, and global routing overflowed (167 overflows in the column
# between the south-west slice and the buffer, run top_route, section 8).
set south_memory ""
foreach memory [block_instances fakeram7*] {
  if {$south_memory eq "" || [[$memory getBBox] yMin] < [[$south_memory getBBox] yMin]} {
    set south_memory $memory
  }
}
set memory_box [$south_memory getBBox]
set window_margin 1.0
set west_window [list [expr {$spine_left + $window_margin}] \
                      [expr {[microns [$memory_box xMin]] - $window_margin}]]
set east_window [list [expr {[microns [$memory_box xMax]] + $window_margin}] \
                      [expr {$spine_right - $window_margin}]]
puts [format "floorplan: south port windows %.2f-%.2f and %.2f-%.2f um" {*}$west_window {*}$east_window]
# The memory responses feed the refill buffers, whose pins face west.
set_io_pin_constraint -pin_names [ports_matching {mem_rsp_* scan_* reg_clk rst_n reg_rst_n test_mode}] \
  -region bottom:[join $west_window -]
set_io_pin_constraint -pin_names [ports_matching {mem_req_* cfg_*}] \
  -region bottom:[join $east_window -]
place_pins -hor_layers M4 -ver_layers {M3 M5 M7} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------
replace_scan_flops $scan_excluded scan_en

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
source flow/sor_top/pdn.tcl

save_stage floorplan
