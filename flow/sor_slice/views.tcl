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
# Pin notches
# ----------------------------------------------------------------------
# The abstract covers each routing layer over the whole slice, its edge
# pins too, so every top wire that reaches a pin would overlap the
# obstruction (sign-off reads that as a short). On the pin layer the
# obstruction is cut back around each pin by the layer's spacing, across
# the pin's depth and the spacing, and stays whole on every other layer,
# so that the top reaches a pin only in the plane of the pin layer. All
# pins on that layer must stand on the west or east edge.
proc notch_pin_layer {path layer spacing} {
  set handle [open $path]
  set text [read $handle]
  close $handle

  set obstruction_start [string first "  OBS" $text]
  set pins_text [string range $text 0 $obstruction_start]
  set obstruction [string range $text $obstruction_start end]
  set pattern "LAYER $layer ;\\s*RECT\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s*;"
  if {![regexp -indices $pattern $obstruction whole]} {
    error "notch_pin_layer: no $layer obstruction in $path"
  }
  regexp $pattern $obstruction -> left bottom right top

  set west {}
  set east {}
  set west_depth 0.0
  set east_depth 0.0
  foreach {match x0 y0 x1 y1} [regexp -all -inline "LAYER $layer ;\\s*RECT\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s*;" $pins_text] {
    if {abs($x0 - $left) < 1e-6} {
      lappend west [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
      set west_depth [expr {max($west_depth, $x1 - $left + $spacing)}]
    } elseif {abs($x1 - $right) < 1e-6} {
      lappend east [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
      set east_depth [expr {max($east_depth, $right - $x0 + $spacing)}]
    } else {
      error "notch_pin_layer: a $layer pin at ($x0 $y0) is on neither the west nor the east edge"
    }
  }
  if {![llength $west] && ![llength $east]} { error "notch_pin_layer: no $layer pin in $path" }

  # The strip along one edge, less the notches: the gaps between them.
  proc strip {x0 x1 bottom top notches} {
    set rects {}
    set y $bottom
    foreach notch [lsort -real -index 0 $notches] {
      lassign $notch low high
      if {$low > $y} { lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y $x1 $low] }
      set y [expr {max($y, $high)}]
    }
    if {$y < $top} { lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y $x1 $top] }
    return $rects
  }
  set inner_left  [expr {$left + $west_depth}]
  set inner_right [expr {$right - $east_depth}]
  set rects [list [format "     RECT  %.3f %s %.3f %s ;" $inner_left $bottom $inner_right $top]]
  if {[llength $west]} { lappend rects {*}[strip $left $inner_left $bottom $top $west] }
  if {[llength $east]} { lappend rects {*}[strip $inner_right $right $bottom $top $east] }

  lassign $whole first last
  set obstruction [string replace $obstruction $first $last "LAYER $layer ;\n[join $rects \n]"]
  set handle [open $path w]
  puts -nonewline $handle "[string range $text 0 [expr {$obstruction_start - 1}]]$obstruction"
  close $handle
  puts "views: $layer obstruction notched at [llength $west] west and [llength $east] east pins"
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
  notch_pin_layer $views/$design.lef M4 0.024
}
