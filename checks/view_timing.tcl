# ======================================================================
# view_timing.tcl : top on the slice's timing views against flat timing
# ======================================================================

set modes   {func shift}
set corners {SS TT FF}
if {[info exists env(VIEW_MODES)]} { set modes $env(VIEW_MODES) }
if {[info exists env(VIEW_CORNERS)]} { set corners $env(VIEW_CORNERS) }
set reports $env(REPORT_DIR)
file mkdir $reports

set categories {into_reg into_port out_reg out_port through}

# ----------------------------------------------------------------------
# Bound (ps)
# ----------------------------------------------------------------------
# A timing view cannot follow the netlist exactly. Its arcs are written
# with an ideal edge at clk, while the top brings the clock with its own
# slew, and spill_valid's clock-to-output came out 11.0 ps short at SS
# (492.6 ps against 503.6 ps flat). Its check arcs carry the BUFx4
# driving cell of the slice's SDC, 10.1 ps at SS into rst_n's 4.1 fF,
# the largest pin load. Its output arcs hand the top's first gate a
# sharper edge, 5.9 ps at SS after spill_valid. Into a slice the first
# two add up to 21.1 ps and out of it the first and last to 16.9 ps, so
# without derates the bound is 22 ps at every corner, SS being the
# slowest. A larger difference means that the view does not stand for
# the database on that path. The check arcs are scalars, so a pin that
# the top reaches with a much slower edge than the driving cell's is one
# such path.
set plain_bound 22.0

# write_timing_model sets the derates aside, so with them the view's
# check arcs miss 5% of the slice's clock latency and of its inside data
# path. Taking that path no longer than the latency, the allowance is a
# tenth of the slice's latest clock arrival at the mode and corner, from
# its hand-off summary.
proc bound {derates mode corner} {
  if {$derates eq "plain"} { return $::plain_bound }
  set summary $::env(SLICE_REPORT_DIR)/${mode}_$corner.summary.rpt
  set handle [open $summary]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$mode +$corner +clk_latency_max_ps +(\\S+)\$" $text -> latency]} {
    error "$summary has no clk_latency_max_ps"
  }
  return [expr {$::plain_bound + 0.1 * $latency}]
}

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------
# Reads one session's log into figures {derates category check} ->
# {slack start end} and references {derates clock} -> {late early}.
# Returns an error text, empty when the log is whole.
proc read_session {log mode corner side figures_name references_name} {
  upvar $figures_name figures $references_name references
  set handle [open $log]
  set lines [split [read $handle] \n]
  close $handle
  set figures {}
  set references {}
  set prefix "views $mode $corner $side"
  foreach line $lines {
    if {[regexp "^$prefix (derated|plain) reference (\\S+) (\\S+) (\\S+) " $line -> derates clock late early]} {
      dict set references [list $derates $clock] [list $late $early]
    } elseif {[regexp "^$prefix (derated|plain) (\\S+) (setup|hold) none\$" $line -> derates category check]} {
      dict set figures [list $derates $category $check] {none - -}
    } elseif {[regexp "^$prefix (derated|plain) (\\S+) (setup|hold) (\\S+) (\\S+) (\\S+)\$" $line -> derates category check slack start end]} {
      if {![string is double -strict $slack]} { return "slack does not parse: $line" }
      dict set figures [list $derates $category $check] [list $slack $start $end]
    }
  }
  if {[lsearch -exact $lines "$prefix done"] < 0} {
    set last [lindex [lsearch -all -inline -regexp $lines {\S}] end]
    return "no end line, last: $last"
  }
  if {[dict size $figures] != 2 * [llength $::categories] * 2} {
    return "[dict size $figures] figures"
  }
  return ""
}

set failed 0
puts [format "%-5s %-2s %-7s %-9s %-5s %9s %9s %7s %6s  %-4s %s" mode corner derates category check \
  flat views diff bound "" "flat endpoint"]
foreach mode $modes {
  foreach corner $corners {
    set whole 1
    foreach side {flat views} {
      set env(MODE)   $mode
      set env(CORNER) $corner
      set env(SIDE)   $side
      set log $reports/$mode.$corner.$side.log
      set status [catch {
        exec sta -no_init -no_splash -threads $env(THREADS) -exit checks/view_corner.tcl >& $log
      }]
      set problem [read_session $log $mode $corner $side figures($side) references($side)]
      if {$status || $problem ne ""} {
        puts [format "%-5s %-2s %-5s error: %s (%s)" $mode $corner $side \
          [expr {$problem eq "" ? "session failed" : $problem}] $log]
        set failed 1
        set whole 0
      }
    }
    if {!$whole} continue

    # ------------------------------------------------------------------
    # Comparison
    # ------------------------------------------------------------------
    foreach derates {derated plain} {
      # Port paths move with the distance between the two sides'
      # reference registers, late for setup and early for hold.
      set offset(setup) 0.0
      set offset(hold) 0.0
      dict for {key arrivals} $references(flat) {
        lassign $key key_derates clock
        if {$key_derates ne $derates || $clock ne "clk"} continue
        lassign $arrivals flat_late flat_early
        lassign [dict get $references(views) $key] views_late views_early
        set offset(setup) [expr {abs($flat_late - $views_late)}]
        set offset(hold) [expr {abs($flat_early - $views_early)}]
      }
      foreach category $categories {
        foreach check {setup hold} {
          set key [list $derates $category $check]
          lassign [dict get $figures(flat) $key] flat_slack flat_start flat_end
          lassign [dict get $figures(views) $key] views_slack
          set allowed [bound $derates $mode $corner]
          if {[string match *_port $category]} { set allowed [expr {$allowed + $offset($check)}] }
          if {$flat_slack eq "none" && $views_slack eq "none"} {
            set difference -
            set verdict ok
          } elseif {$flat_slack eq "none" || $views_slack eq "none"} {
            set difference -
            set verdict FAIL
          } else {
            set difference [format %.1f [expr {$views_slack - $flat_slack}]]
            set verdict [expr {abs($difference) > $allowed ? "FAIL" : "ok"}]
          }
          if {$verdict eq "FAIL"} { set failed 1 }
          puts [format "%-5s %-2s %-7s %-9s %-5s %9s %9s %7s %6.1f  %-4s %s" $mode $corner $derates \
            $category $check $flat_slack $views_slack $difference $allowed $verdict $flat_end]
        }
      }
    }
  }
}

puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
