#!/usr/bin/env bash
# ======================================================================
# flat_swap_trial.sh : flat setup and hold after cell swaps
# ======================================================================
# Not part of the build. Generates copies of checks/flat_corner.tcl and
# checks/flat_design.tcl in which a file of "instance master" lines is
# applied by replace_cell after the parasitics and before the
# constraints, so that the constraints' port reference (the register
# nearest the mean clock arrival) is chosen on the changed design, and
# runs the func mode at SS (or at CORNER) on the flat design of sign-off's folders.
# Usage, from the project's root:
#   runs/trials/flat_swap_trial.sh SIGNOFF_OUT [SWAPS_FILE]
set -eu
out="${1:?sign-off folder, e.g. build/signoff}"
swaps="${2:-}"
work=$(mktemp -d)
mkdir -p "$work/checks"
python3 - "$work" <<'PY'
import sys
work = sys.argv[1]
design = open('checks/flat_design.tcl').read()
hook = '''if {[info exists ::env(SWAPS)] && $::env(SWAPS) ne ""} {
  set handle [open $::env(SWAPS)]
  set count 0
  foreach line [split [string trim [read $handle]] \\n] {
    if {[string match #* $line]} continue
    lassign $line inst master
    replace_cell [get_cells $inst] [get_lib_cells */$master]
    incr count
  }
  close $handle
  puts "$label swaps $count"
}
'''
mark = '# ----------------------------------------------------------------------\n# Constraints'
if design.count(mark) != 1:
    sys.exit('flat_design.tcl: no constraints section')
open(work + '/checks/flat_design.tcl', 'w').write(design.replace(mark, hook + mark))
corner = open('checks/flat_corner.tcl').read()
if corner.count('source checks/flat_design.tcl') != 1:
    sys.exit('flat_corner.tcl: no source of flat_design.tcl')
open(work + '/checks/flat_corner.tcl', 'w').write(
    corner.replace('source checks/flat_design.tcl', 'source ' + work + '/checks/flat_design.tcl'))
PY
SWAPS="$swaps" MODE=func CORNER="${CORNER:-SS}" \
SLICE_NETLIST=$out/sor_slice/layout/final.v TOP_NETLIST=$out/sor_top/layout/final.v \
SLICE_SPEF_DIR=$out/sor_slice/parasitics TOP_SPEF_DIR=$out/sor_top/parasitics PARASITICS=spef \
LIBERTY_DIR=build/checks_timing/liberty THREADS=2 REPORT_DIR="$work" \
    sta -no_init -no_splash -threads 2 -exit "$work/checks/flat_corner.tcl"
