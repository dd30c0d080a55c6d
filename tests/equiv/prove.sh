#!/usr/bin/env bash
# ======================================================================
# prove.sh : induction proofs of the RTL changes after the freeze
# ======================================================================
# Usage: tests/equiv/prove.sh [BASE]
# Each changed module is proved against its version at BASE (default
# 19f9ac6), from a start of zeros, on its outputs and its state, and its
# own assertions are proved with them. The top BIST is proved against
# its version at 55aa911, whatever BASE is.
# BREAK=1 drops the change's key line first, and every proof must fail.
set -u
cd "$(dirname "$0")/../.."
base="${1:-19f9ac6}"
work=build/equiv
rm -rf "$work"
mkdir -p "$work"

# Former module under a new name, current module as it stands or broken
prepare() {
    local file="$1" module="$2" key="$3" replacement="$4" from="${5:-$base}"
    git show "$from:$file" | sed "s/^module $module /module ${module}_before /" > "$work/${module}_before.v"
    if [ "${BREAK:-0}" = 1 ]; then
        grep -q -F "$key" "$file" || { echo "prove: $key not in $file"; exit 2; }
        sed "s/$(printf '%s' "$key" | sed 's/[][\.*^$/&]/\\&/g')/$replacement/" "$file" > "$work/$module.v"
    else
        cp "$file" "$work/$module.v"
    fi
}

# Arguments: module, pair, shared submodule files, macro, then the pairs
# to prove. A macro named as "MODULE NET" stays a cell without a model,
# and the net that takes its read data is tied on both sides to the
# pair's input of that name, so both read the same words. The variable
# steps sets how many cycles the search for a counterexample runs
# (default 4).
prove() {
    local name="$1" top="$2" shared="$3" macro="$4"
    shift 4
    local pairs="" ties="" ignore=""
    for pair in "$@"; do
        pairs="$pairs -prove $pair"
    done
    if [ -n "$macro" ]; then
        set -- $macro
        ties="connect -set u_before.$2 $2; connect -set u_after.$2 $2;"
        ignore="-ignore_unknown_cells"
    fi
    # async2sync turns an assertion of a clocked process into a check of
    # the last cycle's values, so a proof that holds one needs two steps.
    local result=0
    yosys -p "read_verilog -sv $work/${name}_before.v $work/$name.v $shared tests/equiv/${top}.v;
              hierarchy -top $top; proc; async2sync; chformal -lower; flatten; $ties opt_clean;
              sat $ignore -tempinduct -verify -set-init-zero -maxsteps ${steps:-4} -prove-asserts $pairs" > "$work/$name.log" 2>&1 || result=1
    if grep "No SAT model available" "$work/$name.log" | grep -v -q "(${macro%% *})"; then
        echo "prove: $name FAILED, a cell other than the macro has no model (log in $work/$name.log)"
        return 1
    fi
    if [ "$result" = 0 ]; then
        echo "prove: $name passed ($(grep -c '^Import proof-constraint' "$work/$name.log") constraints over $(grep -c 'Solving problem' "$work/$name.log") problems)"
        return 0
    fi
    local depth
    depth=$(grep -o '^\[base case [0-9]*\] Solving' "$work/$name.log" | tail -1 | tr -dc 0-9)
    if grep -q "proof did fail" "$work/$name.log"; then
        echo "prove: $name FAILED, counterexample at depth ${depth:-?} (log in $work/$name.log)"
    else
        echo "prove: $name FAILED, no result (log in $work/$name.log)"
    fi
    return 1
}

failed=0

prepare rtl/top/sor_spill_dir.v sor_spill_dir \
    "assign busy = busy_held | ({128{allocated}} & allocate_select);" "assign busy = busy_held;"
prove sor_spill_dir spill_dir_pair "" "" \
    "u_before.busy u_after.busy" "u_before.first_free u_after.first_free" \
    "u_before.first_free_valid u_after.first_free_valid" "u_before.free_total u_after.free_total" \
    "u_before.lookup_pending u_after.lookup_pending" \
    "count_before count_after" "valid_before valid_after" "index_before index_after" \
    "ready_before ready_after" "data_before data_after" || failed=1

prepare rtl/slice/sor_slice_bist.v sor_slice_bist \
    "bank_marching <= 4'hf;" "bank_marching <= 4'h7;"
prove sor_slice_bist slice_bist_pair "" "" \
    "u_before.marching u_after.marching" "u_before.finishing u_after.finishing" \
    "u_before.element u_after.element" "u_before.address u_after.address" \
    "u_before.phase u_after.phase" "u_before.check_valid u_after.check_valid" \
    "u_before.check_polarity u_after.check_polarity" "u_before.fail_reg u_after.fail_reg" \
    "u_before.done_reg u_after.done_reg" \
    "enable_before enable_after" "write_before write_after" "address_before address_after" \
    "data_before data_after" "running_before running_after" "init_before init_after" \
    "done_before done_after" "fail_before fail_after" || failed=1

prepare rtl/top/sor_patch_dir.v sor_patch_dir \
    "assign release_hit = last_release & (last_release_tag == tag);" "assign release_hit = 1'b0;"
state=()
for register in done spilled skid_count skid0 skid1 stage2_valid stage2_event stage2_data stage2_fresh \
                stage3_valid stage3_event stage3_data write_valid write_tag write_data walk_tag walk_inflight \
                walk_spilled walk_bypassed walk_word command_valid command_op command_tag command_slot grant_reg \
                grant_slice_reg grant_tag_reg grant_index_reg tag_in_use_reg port_enable write_now port_address; do
    state+=("u_before.$register u_after.$register")
done
# The stage 3 bits after their correction must equal the live ones
prove sor_patch_dir patch_dir_pair rtl/top/sor_tag_decoder.v "sor_sram_256x32 port_read" "${state[@]}" \
    "u_before.entry_valid u_after.entry_valid" "u_before.entry_spilled u_after.entry_spilled" \
    "ports_before ports_after" || failed=1

# A broken copy shows only in MARCH, which is 19 cycles from a start of
# zeros, so the search runs to 24 cycles.
prepare rtl/top/sor_top_bist.v sor_top_bist \
    "memory_march <= 4'hf;" "memory_march <= 4'h7;" 55aa911
state=()
for register in state settle answer refused quiesce_reg start_reg init_reg done_reg pass_reg fail_reg \
                slice_seen_low element address phase march_end check_valid check_value macro_fail; do
    state+=("u_before.$register u_after.$register")
done
steps=24 prove sor_top_bist top_bist_pair "" "" "${state[@]}" \
    "answer_before answer_after" "refused_before refused_after" "quiesce_before quiesce_after" \
    "start_before start_after" "running_before running_after" "done_before done_after" \
    "pass_before pass_after" "fail_before fail_after" "init_before init_after" \
    "enable_before enable_after" "address_before address_after" "write_before write_after" \
    "value_before value_after" || failed=1

exit $failed
