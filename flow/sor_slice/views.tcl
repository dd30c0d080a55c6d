# ======================================================================
# views.tcl : sor_slice abstract and timing view of one corner
# ======================================================================

source flow/lib/session.tcl
source flow/sor_slice/setup.tcl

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

# ----------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------
# The abstract covers each routing layer over the whole slice, its edge
# pins too, so every top wire that reaches a pin would overlap the
# obstruction (sign-off reads that as a short). On the pin layer the
# obstruction is cut back from each edge that carries pins by the pins'
# depth and the layer's spacing, and it stays whole on every other layer,
# so that the top reaches a pin only in the plane of the pin layer. (Cut
# back around each pin alone, it left no access to the clk pin of the
# south slices: DRT-0073.) All pins on that layer must stand on the west
# or east edge.
proc cut_pin_layer {path layer spacing} {
  set handle [open $path]
  set text [read $handle]
  close $handle

  set obstruction_start [string first "  OBS" $text]
  if {$obstruction_start < 0} { error "cut_pin_layer: no obstruction in $path" }
  set pins_text [string range $text 0 $obstruction_start]
  set obstruction [string range $text $obstruction_start end]
  set rect "LAYER $layer ;\\s*RECT\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s*;"
  if {![regexp -indices $rect $obstruction whole]} {
    error "cut_pin_layer: no $layer obstruction in $path"
  }
  regexp $rect $obstruction -> left bottom right top

  set west_depth 0.0
  set east_depth 0.0
  set pins 0
  foreach {match x0 y0 x1 y1} [regexp -all -inline $rect $pins_text] {
    incr pins
    if {abs($x0 - $left) < 1e-6} {
      set west_depth [expr {max($west_depth, $x1 - $left + $spacing)}]
    } elseif {abs($x1 - $right) < 1e-6} {
      set east_depth [expr {max($east_depth, $right - $x0 + $spacing)}]
    } else {
      error "cut_pin_layer: a $layer pin at ($x0 $y0) is on neither the west nor the east edge"
    }
  }
  if {!$pins} { error "cut_pin_layer: no $layer pin in $path" }

  set cut [format "LAYER %s ;\n     RECT  %.3f %s %.3f %s ;" $layer \
    [expr {$left + $west_depth}] $bottom [expr {$right - $east_depth}] $top]
  lassign $whole first last
  set obstruction [string replace $obstruction $first $last $cut]
  set handle [open $path w]
  puts -nonewline $handle "[string range $text 0 [expr {$obstruction_start - 1}]]$obstruction"
  close $handle
  puts [format "views: %s obstruction cut back %.3f um from the west and %.3f um from the east edge (%d pins)" \
    $layer $west_depth $east_depth $pins]
}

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
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  cut_pin_layer $views/$design.lef M4 0.024
}
