#!/usr/bin/env python3
# ======================================================================
# bist_final.py : bench BIST run with every macro's march counted
# ======================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from netlist import CellLibrary, NetlistError, physical_cells, read_models, read_modules  # noqa: E402

WATCH = pathlib.Path(__file__).resolve().parent / "bist_watch.sv"

# BIST register: running [0], done [1], pass [2], failing macros [31:12]
DONE_BIT = 1 << 1
PASS_BIT = 1 << 2
FAIL_MASK = 0xFFFFF000
STATUS_PASS = DONE_BIT | PASS_BIT

WRITES_PER_ROW = 5
READS_PER_ROW = 5
KINDS = {1: "wrong write value", 2: "write without a read", 3: "unknown or out-of-range pins"}

WINDOW_LINE = re.compile(r"window (\d+) (done|refused|reset) status ([0-9a-fA-F]{8}) "
                         r"from ([\d.]+) ns to ([\d.]+) ns")
WATCH_LINE = re.compile(r"watch (\d+) (\S+) module (\S+) rows (\d+) marched (\d+) writes (\d+) (\d+) reads (\d+) (\d+) "
                        r"pin_reads (\d+) (\d+) early (\d+) late (\d+) repeats (\d+) order (\d+) "
                        r"bad (\d+) first (-?\d+) kind (\d+)")
WATCH_FIELDS = ["rows", "marched", "writes_low", "writes_high", "reads_low", "reads_high", "pins_low",
                "pins_high", "early", "late", "repeats", "order", "bad", "first", "kind"]


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--sources", nargs="*", default=[])
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--fault")
    parser.add_argument("--macros", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def run(command, timeout, log, directory=None):
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=directory)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (see {log})")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} failed with code {result.returncode} (see {log})\n" + "\n".join(tail))
    return time.monotonic() - started


# ----------------------------------------------------------------------
# Macro names and BIST bits
# ----------------------------------------------------------------------
def macro_of(path):
    """Name and BIST bit of a macro from its watch's instance path."""
    bank = re.search(r"u_slice(\d+)\W.*u_bank(\d+)\W", path)
    if bank:
        slice_number, bank_number = int(bank.group(1)), int(bank.group(2))
        return f"slice {slice_number} bank {bank_number}", 12 + 4 * slice_number + bank_number
    for key, name, bit in (("u_patch_dir", "patch directory", 28), ("u_spill_dir", "spill directory", 29),
                           ("u_refill_a", "refill buffer A", 30), ("u_refill_b", "refill buffer B", 31)):
        if key in path:
            return name, bit
    raise CheckError(f"no BIST bit for the macro at {path}")


# ----------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------
def apply_fault(patch, models, work):
    """Copies of the models with the patch applied, and the module names it changes."""
    tree = work / "fault"
    shutil.rmtree(tree, ignore_errors=True)
    text = pathlib.Path(patch).read_text()
    targets = re.findall(r"^\+\+\+ b/(\S+)", text, re.M)
    if not targets:
        raise CheckError(f"{patch}: no file to patch")
    for target in targets:
        if target not in models:
            raise CheckError(f"{patch} changes {target}, which is not among the models")
        (tree / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(target, tree / target)
    run(["patch", "-p1", "--batch", "--forward", "-d", str(tree), "-i", str(pathlib.Path(patch).resolve())],
        60, work / "patch.log")
    changed = set()
    for target in targets:
        if (tree / target).read_text() == pathlib.Path(target).read_text():
            raise CheckError(f"{patch} left {target} unchanged")
        changed.update(read_models(str(tree / target)))
    return [str(tree / model) if model in targets else model for model in models], changed


# ----------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------
def read_log(path):
    windows = {}
    watches = {}
    bench = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("window "):
            match = WINDOW_LINE.fullmatch(line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{line[:60]}'")
            windows[int(match.group(1))] = {"outcome": match.group(2), "status": int(match.group(3), 16),
                                            "from_ns": float(match.group(4)), "to_ns": float(match.group(5))}
        elif line.startswith("watch "):
            match = WATCH_LINE.fullmatch(line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{line[:60]}'")
            entry = dict(zip(WATCH_FIELDS, map(int, match.groups()[3:])))
            entry["module"] = match.group(3)
            instance = re.sub(r"\.u_bist_watch(\..*)?$", "", match.group(2))
            watches.setdefault(int(match.group(1)), {})[instance] = entry
        elif "BENCH PASS" in line or "BENCH FAIL" in line:
            bench.append(line.strip())
    return windows, watches, bench


def row_failures(entry):
    found = []
    if entry["marched"] != entry["rows"]:
        found.append(f"{entry['marched']} of {entry['rows']} rows marched")
    if (entry["writes_low"], entry["writes_high"]) != (WRITES_PER_ROW, WRITES_PER_ROW):
        found.append(f"{entry['writes_low']} to {entry['writes_high']} march writes a row")
    if entry["reads_low"] < READS_PER_ROW:
        found.append(f"{entry['reads_low']} march reads on some row")
    if entry["order"]:
        found.append(f"{entry['order']} writes out of address order")
    if entry["bad"]:
        found.append(f"{entry['bad']} rows broken, first row {entry['first']} "
                     f"({KINDS.get(entry['kind'], 'kind ' + str(entry['kind']))})")
    return found


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    options = arguments()
    work = pathlib.Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlists = [*options.block, options.netlist] if options.netlist else []
    if not netlists and not options.sources:
        raise CheckError("no netlist or source given")
    for path in [*netlists, *options.sources, *options.models, options.bench] + \
            ([options.fault] if options.fault else []):
        if not pathlib.Path(path).is_file():
            raise CheckError(f"cannot read {path}")
    for tool in ["verilator", "patch"] if options.fault else ["verilator"]:
        if not shutil.which(tool):
            raise CheckError(f"no {tool} on PATH")

    models = list(options.models)
    faulty = set()
    if options.fault:
        models, faulty = apply_fault(options.fault, models, work)
        print(f"planted fault             {options.fault} (modules {', '.join(sorted(faulty))})")

    # Taps and fillers have no model and get an empty one
    files = list(options.sources)
    if netlists:
        cells = {}
        for path in models:
            cells.update(read_models(path))
        modules = []
        for path in netlists:
            modules.extend(read_modules(path).values())
        library = CellLibrary({**cells, **{module.name: module for module in modules}})
        physical = work / "physical_cells.v"
        physical.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in physical_cells(modules, library)))
        files = netlists + [str(physical)]
        for path in netlists:
            print(f"netlist                   {path}")
    else:
        print(f"source files              {len(options.sources)}")

    sources = [options.bench, str(WATCH)] + files + models
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "sor_tb", "--Mdir", str(work / "obj")]
    build = run(command + [str(pathlib.Path(path).resolve()) for path in sources], options.timeout,
                work / "build.log")
    plusargs = options.plusargs.split()
    (work / "run.log.cmd").write_text(" ".join([str(work / "obj" / "Vsor_tb"), *plusargs]) + "\n")
    simulation = run([str(work / "obj" / "Vsor_tb"), *plusargs], options.timeout, work / "run.log")
    print(f"verilator build time      {build:.1f} s")
    print(f"simulation time           {simulation:.1f} s ({' '.join(plusargs)})")

    windows, watches, bench = read_log(work / "run.log")
    failures = []
    done = [number for number in sorted(windows) if windows[number]["outcome"] == "done"]
    others = [number for number in sorted(windows) if windows[number]["outcome"] != "done"]
    print(f"BIST windows              {len(windows)}: {len(done)} done, {len(others)} refused or reset")
    if not done:
        raise CheckError(f"no BIST run ended with done (see {work / 'run.log'})")

    # The same macros in every window
    instances = sorted(watches.get(done[0], {}))
    if len(instances) != options.macros:
        failures.append(f"{len(instances)} macros watched, {options.macros} expected")
    names = {instance: macro_of(instance) for instance in instances}
    bits = sorted(bit for _, bit in names.values())
    if len(set(bits)) != len(bits):
        failures.append("two macros map to the same BIST bit")
    for number in done:
        if sorted(watches.get(number, {})) != instances:
            failures.append(f"window {number}: {len(watches.get(number, {}))} macros reported")

    # BIST register after each run
    if faulty:
        expected_fail = sum(1 << bit for instance, (_, bit) in names.items()
                            if watches[done[0]][instance]["module"] in faulty)
        expected_status = DONE_BIT | expected_fail
        if not expected_fail:
            failures.append("the planted fault reaches no watched macro")
    else:
        expected_fail = 0
        expected_status = STATUS_PASS
    for number in done:
        status = windows[number]["status"]
        if status != expected_status:
            failures.append(f"window {number}: BIST reads {status:08x}, expected {expected_status:08x}")

    # Bench verdict
    if faulty:
        if not any("BENCH FAIL" in line and "BIST register reads" in line for line in bench):
            failures.append("the bench did not fail on the BIST register: " + (bench[-1] if bench else "no verdict"))
    elif not bench or bench[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in bench):
        failures.append("the bench did not pass: " + (bench[-1] if bench else "no verdict"))
    for line in bench:
        print(f"bench                     {line}")

    # One line for each macro
    for instance in sorted(instances, key=lambda instance: names[instance][1]):
        name, bit = names[instance]
        entries = [watches[number][instance] for number in done if instance in watches.get(number, {})]
        missed = [(number, row_failures(entry)) for number, entry in zip(done, entries) if row_failures(entry)]
        marched = len(entries) - len(missed)
        if missed:
            number, found = missed[0]
            failures.append(f"{name}: not marched in {len(missed)} of {len(done)} runs, "
                            f"first window {number}: {'; '.join(found)}")
        rows = entries[0]["rows"]
        writes = (min(entry["writes_low"] for entry in entries), max(entry["writes_high"] for entry in entries))
        reads = (min(entry["reads_low"] for entry in entries), max(entry["reads_high"] for entry in entries))
        pins = (min(entry["pins_low"] for entry in entries), max(entry["pins_high"] for entry in entries))
        repeats = sum(entry["repeats"] for entry in entries)
        failed = sum(bool(windows[number]["status"] & (1 << bit)) for number in done)
        expected_bit = bool(expected_fail & (1 << bit))
        result = "PASS" if marched == len(done) and failed == (len(done) if expected_bit else 0) else "FAIL"
        print(f"macro {name:<16} bit {bit}  rows {rows:<3}  marched in {marched} of {len(done)} runs  "
              f"writes {writes[0]}-{writes[1]}  reads {reads[0]}-{reads[1]}  pin reads {pins[0]}-{pins[1]}  "
              f"repeated writes {repeats}  fail bit set in {failed}  {result}")

    print(f"macros                    {len(instances)}")
    print(f"expected a row            {WRITES_PER_ROW} writes (0 1 0 1 0), a read after each")
    print(f"expected BIST register    {expected_status:08x}")
    for failure in failures:
        print(f"error: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, NetlistError, OSError) as error:
        print(f"error: {error}")
        print("FAIL")
        sys.exit(1)
