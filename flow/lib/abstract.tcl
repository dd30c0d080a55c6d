# ======================================================================
# abstract.tcl : abstract LEF of a routed or clocked block
# ======================================================================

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
  puts [format "abstract: %s obstruction cut back %.3f um from the west and %.3f um from the east edge (%d pins)" \
    $layer $west_depth $east_depth $pins]
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# One obstruction a layer over the whole block, with the supply pins. The
# slice's M4 obstruction is cut back at its pin edges; the top's pins lie
# on every edge and several layers, and its abstract is left whole.
proc write_abstract {path} {
  write_abstract_lef -bloat_occupied_layers $path
  if {$::design eq "sor_slice"} {
    cut_pin_layer $path M4 0.024
  }
}
