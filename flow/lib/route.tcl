# ======================================================================
# route.tcl : routing, fill and extraction steps of either level
# ======================================================================

# Runs a repair script between the incremental global route's start and
# end, so that only the nets it touched are routed again.
proc repair_incrementally {script} {
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  global_route -end_incremental
}

# adjustments: {layer fraction ...}
proc route_globally {adjustments report} {
  foreach {layer fraction} $adjustments {
    set_global_routing_layer_adjustment $layer $fraction
  }
  global_route -congestion_iterations 50 -congestion_report_file $report -verbose
}

# Layers come from set_routing_layers. The violations are also written
# after every iteration (the report's name with the iteration's number),
# so that a run that does not converge can be read before its end.
# end_iter, when given, is the last iteration; otherwise the router's own.
proc route_detailed {report {end_iter {}}} {
  set limit {}
  if {$end_iter ne ""} { set limit [list -droute_end_iter $end_iter] }
  detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1 {*}$limit
}

# Filler in every gap, so that wells and rails run unbroken along each
# row. Each flavour's cells need the filler of their own implant.
proc fill_rows {} {
  set fillers {}
  foreach flavour $::flavours {
    lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
}

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------
# The kit has one set of extraction rules, and each corner reads the SPEF
# with -corner, so that slow and fast paths are both annotated. Database
# and DEF must be written first, because extraction drops the router's
# patches.
proc read_extracted {spef corners} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
