# ======================================================================
# export.tcl : parasitics, netlists and abstract of a routed level
# ======================================================================

source flow/handoff/setup.tcl
source flow/lib/abstract.tcl

read_db $build_dir/final.odb
file mkdir $handoff/spef

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The final stage's extraction. The kit has one set of rules, so
# sign-off's SS, TT and FF extractions are the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/spef/SS.spef
file copy -force $handoff/spef/SS.spef $handoff/spef/TT.spef
file copy -force $handoff/spef/SS.spef $handoff/spef/FF.spef

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
# Taps, fillers and other cells without a signal pin have no timing view,
# so they stay out of the netlist for timing and simulation. The netlist
# with supply pins keeps them.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/$design.pg.v

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
write_abstract $handoff/$design.lef
