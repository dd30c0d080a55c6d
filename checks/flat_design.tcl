# ======================================================================
# flat_design.tcl : both levels linked flat in one OpenSTA session
# ======================================================================

# Sourced with mode and corner set, from the project's root.
source flow/lib/platform.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# With SLICE_VIEW, the slices are timed on that timing view in place of
# their netlist and extraction.
set slice_view ""
if {[info exists ::env(SLICE_VIEW)]} { set slice_view $::env(SLICE_VIEW) }

# Extractions of the corner
set top_spef   $::env(TOP_SPEF_DIR)/$corner.spef
set slice_spef [expr {$slice_view eq "" ? "$::env(SLICE_SPEF_DIR)/$corner.spef" : ""}]
if {$::env(PARASITICS) ne "none"} {
  foreach spef [concat $top_spef $slice_spef] {
    if {![file readable $spef]} { error "$spef can't be read" }
  }
}

# The kit's fast and slow views differ in a few arcs, some declare arcs
# from outputs, and the netlists place taps that have no timing view.
suppress_msg 1111 1140 1212 198

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------
# Clock gates are read from run-time copies of the sequential libraries
# without the condition on CLK to GCLK, because OpenSTA passes no edge
# through a gate whose enable or test enable is held at 1.
foreach library [cell_libs $corner] {
  if {[string match *_SEQ_* $library]} {
    set library $::env(LIBERTY_DIR)/[file tail $library]
  }
  read_liberty $library
}

# Memories of both levels
source flow/sor_slice/setup.tcl
set memories $macros
source flow/sor_top/setup.tcl
foreach macro [concat $memories $macros] {
  if {$macro ne "sor_slice"} { read_liberty [macro_lib $macro] }
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
if {$slice_view eq ""} {
  read_verilog $::env(SLICE_NETLIST)
} else {
  read_liberty $slice_view
}
read_verilog $::env(TOP_NETLIST)
link_design sor_top

# Slice copies
set slices [get_cells -filter "ref_name == sor_slice" *]
if {![llength $slices]} { error "no instance of sor_slice in the top" }
puts "$label slices [llength $slices]"

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The top's extraction is read first. A slice's extraction read after it
# joins each boundary net to the top's part of it, while the opposite
# order leaves the boundary nets without their wire load.
if {$::env(PARASITICS) eq "none"} {
  puts "$label parasitics none"
} else {
  read_spef $top_spef
  if {$slice_view eq ""} {
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $slice_spef
    }
    puts "$label parasitics [file normalize $top_spef] [file normalize $slice_spef]"
  } else {
    puts "$label parasitics [file normalize $top_spef]"
  }

  # Tie cells have no wire in either extraction and are the only drivers
  # allowed without one.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing 0
  set found 0
  set listed 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count]} {
      incr found $count
    } elseif {[regexp {^ (\S+)$} $line -> pin_name]} {
      incr listed
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || ![string match TIE* [[[$pin instance] cell] name]]} { incr missing }
    }
  }
  if {$listed != $found} { error "annotation report lists $listed of $found drivers" }
  puts "$label unannotated_drivers $missing"
  if {$missing} {
    set handle [open $reports/$mode.$corner.annotation.rpt w]
    puts -nonewline $handle $annotation
    close $handle
    error "$missing drivers have no extracted wire, see $reports/$mode.$corner.annotation.rpt"
  }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The top's constraints of the mode, against the built tree. A warning
# from them means a constraint that matched nothing, which ends the run.
set ::clock_tree_built 1
set sdc constraints/sor_top.$mode.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} { error "$sdc: $result" }
if {[regexp -line {^Warning.*$} $messages warning]} { error "$sdc: $warning" }
