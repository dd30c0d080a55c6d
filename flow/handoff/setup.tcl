# ======================================================================
# setup.tcl : level and timing views of a hand-off session
# ======================================================================

source flow/lib/session.tcl

set level $::env(LEVEL)
if {$level ni {sor_slice sor_top}} { error "LEVEL: sor_slice or sor_top, not $level" }
source flow/$level/setup.tcl
set handoff build/handoff/$level

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------
# Clock gates are read from copies of the sequential views without the
# condition on CLK to GCLK, as sign-off and the flat timing check read
# them, because OpenSTA passes no edge through a gate whose enable or test
# enable is held at 1 (every gate in shift mode).
rename cell_libs kit_cell_libs
proc cell_libs {corner} {
  set libs {}
  foreach lib [kit_cell_libs $corner] {
    if {[string match *_SEQ_* $lib]} { set lib $::env(LIBERTY_DIR)/[file tail $lib] }
    lappend libs $lib
  }
  return $libs
}

# The top's slices are timed on the slice's hand-off views of the same mode.
proc handoff_macro_libs {mode} {
  if {$::design ne "sor_top"} { return $::macro_libs }
  set libs {}
  foreach corner {SS TT FF} {
    dict set libs sor_slice $corner build/handoff/sor_slice/liberty/sor_slice_${mode}_$corner.lib
  }
  return $libs
}

# The constraints as sign-off reads them, with scan_en held in the
# functional mode. A warning means a constraint that matched nothing.
proc read_mode_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $messages]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}
