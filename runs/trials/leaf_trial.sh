#!/usr/bin/env bash
# ======================================================================
# leaf_trial.sh : trial of slower clock leaves on sign-off's netlists
# ======================================================================
# Not part of the build. Generates a Tcl session from checks/clock_tree.tcl
# (its design, tree and worst-pair parts, with the arrivals recomputed on
# demand) and leaf_trial_tail.tcl, and runs it in OpenSTA on the flat
# design of sign-off's folders, at SS.
# Usage, from the project's root:
#   LIMITS="16 14 22" runs/trials/leaf_trial.sh SIGNOFF_OUT
#   SWAPS=file runs/trials/leaf_trial.sh SIGNOFF_OUT
set -eu
out="${1:?sign-off folder, e.g. build/signoff}"
work=$(mktemp -d)
check=checks/clock_tree.tcl
first=$(grep -n '^# Transition and arrivals' "$check" | cut -d: -f1)
pair=$(grep -n '^# Worst pair' "$check" | cut -d: -f1)
figures=$(grep -n '^# Figures' "$check" | cut -d: -f1)
{
    sed -n "1,$((first - 1))p" "$check"
    echo 'proc recompute {} {'
    echo '  global order late early children transition root'
    echo '  sta::worst_slack_cmd max'
    echo '  set order [list $root]; set late {}; set early {}; set transition {}'
    sed -n "$((first + 1)),$((pair - 2))p" "$check"
    echo '}'
    echo 'recompute'
    sed -n "$((pair - 1)),$((figures - 2))p" "$check"
    cat runs/trials/leaf_trial_tail.tcl
} > "$work/trial.tcl"
SLICE_NETLIST=$out/sor_slice/layout/final.v TOP_NETLIST=$out/sor_top/layout/final.v \
SLICE_SPEF_DIR=$out/sor_slice/parasitics TOP_SPEF_DIR=$out/sor_top/parasitics PARASITICS=spef \
LIBERTY_DIR=build/checks_timing/liberty THREADS=4 REPORT_DIR="$work" \
    sta -no_init -no_splash -threads 4 -exit "$work/trial.tcl"
