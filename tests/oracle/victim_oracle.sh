#!/usr/bin/env bash
# ======================================================================
# victim_oracle.sh : bench runs with the spill victim oracle bound in
# ======================================================================
# Usage: tests/oracle/victim_oracle.sh [COMMIT]
# Runs the twelve bench runs of design.json on a copy of the RTL whose
# sor_slice carries tests/oracle/victim_monitor.v, and fails on any SPILL_REQ
# whose victim the four victim rules do not name. COMMIT takes the slice RTL
# from another commit (the oracle's bad input is the RTL before the spill
# engine's victim check).
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
work="${ORACLE_DIR:-build/oracle}"
rm -rf "$work/rtl" "$work"/*.log
mkdir -p "$work/rtl"
cp -r rtl/common rtl/slice rtl/top "$work/rtl/"
if [ $# -ge 1 ]; then
    for file in rtl/slice/*.v; do
        git show "$1:$file" > "$work/$file"
    done
fi

# Monitor inserted before the slice's endmodule
python3 - "$work/rtl/slice/sor_slice.v" tests/oracle/victim_monitor.v <<'PY'
import pathlib, sys
target = pathlib.Path(sys.argv[1])
text = target.read_text()
cut = text.rindex("endmodule")
target.write_text(text[:cut] + pathlib.Path(sys.argv[2]).read_text() + "\n" + text[cut:])
PY

# Clock gate cell, as the kit's Liberty describes it
cat > "$work/icg.v" <<'V'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
V

files=$(python3 - "$work" <<'PY'
import json, sys
design = json.load(open("design.json"))
work = sys.argv[1]
names = [f for f in design["files"] + design["bench"]["files"] if f.endswith((".v", ".sv"))]
print(" ".join(f"{work}/{f}" if f.startswith("rtl/") else f for f in names))
PY
)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --Mdir "$work/obj" --top-module sor_tb -o bench -j 4 \
    tb/models/*.v "$work/icg.v" $files > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "ORACLE FAIL: build"; exit 1; }

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
status=0
while read -r args; do
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$work/$name.log"
    # shellcheck disable=SC2086
    if ! timeout 300 "$work/obj/bench" $args +period_ns="$period" > "$log" 2>&1; then
        echo "ORACLE FAIL: $name crashed or timed out"; status=1; continue
    fi
    if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
        echo "ORACLE FAIL: $name did not pass on the bench's own checks"; status=1
    fi
    summary=$(grep "ORACLE SUMMARY" "$log" | awk '{r += $5; m += $7} END {print r + 0, m + 0, NR}')
    read -r requests misses slices <<< "$summary"
    if [ "$slices" -ne 4 ]; then
        echo "ORACLE FAIL: $name printed $slices slice summaries, not 4"; status=1; continue
    fi
    echo "oracle: $name: $requests requests, $misses misnamed"
    grep "ORACLE MISS" "$log" | head -3 || true
    [ "$misses" -eq 0 ] || status=1
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "$status" -eq 0 ] && echo "ORACLE PASS" || echo "ORACLE FAIL"
exit "$status"
