#!/usr/bin/env bash
# ======================================================================
# ci.sh : continuous integration steps with a pass and fail count
# ======================================================================
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Runs one step into its own log and leaves its result beside it.
step() {
    local name="$1"
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo passed > "$logs/$name.result"
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo failed > "$logs/$name.result"
        echo "ci: $name FAILED in $((SECONDS - start)) s"
        tail -40 "$logs/$name.log"
    fi
}

# ----------------------------------------------------------------------
# Function of the top, beside the slice flow
# ----------------------------------------------------------------------
step function_top signoff run signoff/sor_top.toml -j 4 \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_top &
top_job=$!

# ----------------------------------------------------------------------
# Slice through global placement, with its checks
# ----------------------------------------------------------------------
# Global placement with the integration checks, then detailed placement,
# since keep-outs and legal rows are judged on the legalized cells.
step flow_slice make flow-ci THREADS="$threads"
step place_slice make slice-place THREADS="$threads"
step targets_slice env BLOCK=sor_slice DATABASE=build/sor_slice/place.odb \
    openroad -no_init -no_splash -threads "$threads" -exit flow/check_targets.tcl
step early_slice signoff run signoff/sor_slice.toml -j "$threads" \
    --early build/sor_slice/place.odb
step function_slice signoff run signoff/sor_slice.toml -j "$threads" \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_slice

# ----------------------------------------------------------------------
# Top constraints on its synthesized netlist
# ----------------------------------------------------------------------
step synth_top make build/sor_top/synth.v THREADS="$threads"
step oracle tests/oracle/victim_oracle.sh
step early_top signoff run signoff/sor_top.toml -j "$threads" \
    --early build/sor_top/synth.v

wait "$top_job"

# ----------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------
passed=$(grep -lx passed "$logs"/*.result | wc -l)
failed=$(grep -lx failed "$logs"/*.result | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
