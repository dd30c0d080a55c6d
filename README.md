# Sakai-SOR

Sakai-SOR is the tessellation stream-out reorderer of one graphics engine.
It takes vertices from eight tessellator streams, in which patches complete
out of order, and emits them on one 256-bit capture stream with every patch
in sequence order. Patches that do not fit on chip are spilled to memory and
read back in their turn. The block is built in ASAP7 at 1.06 GHz (943 ps) as
four hardened slices (`sor_slice`) and a top (`sor_top`) with 20 SRAM
macros.

![Routed top, fourteenth make signoff](runs/top_final.png)

The routed top of the fourteenth `make signoff` (run `make_signoff`,
section 16; drawn by `scripts/gds_png.py` from its GDS, M2 to M7): the
four slices in two columns, west R0 and east MY, either side of the 80 um
spine with the patch directory, the spill directory and the two refill
buffers.

## Release and status

Release 1.0 has not been made, and the design is not signed off: both
levels of the present RTL are `SIGNOFF PASS` as laid out by the present
flow, whose RTL, constraints and scripts are those of commit 13c873c
(fourteenth `make signoff`, run `make_signoff`, section 16), but the own
checks below miss flat timing and the skew across the hierarchy, and the
top's IR ECO misses its 1.80% goal. The sixteenth `make signoff`
(commit f1e799d, run `make_signoff`, section 18) built that layout again
from a clean clone: every stage of both levels read the fourteenth run's
figures, its sign-off runs read `SIGNOFF PASS sor_slice`, `sor_slice_eco`
and `sor_top` with the same figures (clock-pin slew 59.5 ps at TT), and
the own timing checks read the same misses. Its own simulation checks and
top IR ECO had not finished when this status was written. The figures of
this status and of the table below are the fourteenth run's.

The slice's spill engine spills only when a vertex finds no free slot or
page for it or its free pages fall below `LOW_WATER`, and its SPILL_REQ
names the victim that the four rules of the interface specification
(section 5.4) name in the cycle it is sent, with every age counted from
the present head tag (commits 10c0150 to da865d4 and 07d02c5, run
`spill_engine`). The bench checks both at the ports in the `full`,
`spill`, `release` and `links` runs, and `make oracle` checks every
request against the rules inside the slices.

The fourteenth `make signoff` built both levels of this RTL with the flow
of commit 13c873c (run `make_signoff`, section 16). It ran in a clone of
that commit into which the stages of an earlier clone were copied; make
kept every stage whose inputs had the same content (the slice from
synthesis to its IR ECO, first built in the thirteenth run and the slice
ECO of commit 1c2ed79, and the top up to its route), and ran the top's
ECO passes again:

* **Slice**: `SIGNOFF PASS sor_slice` (27 checks passed): setup +8.9 ps
  at SS, hold +3.7 ps at FF, 0.27% worst static drop (1.71 mV), mean
  clock latency 248.9 ps, skew 47.5 ps, clock-pin slew 28.1 ps at TT.
  Its IR ECO: `SIGNOFF PASS sor_slice_eco` (0.27% against the 0.36% goal).
* **Top**: `SIGNOFF PASS sor_top` (29 checks passed): setup +12.5 ps at
  SS, hold +2.9 ps at FF (+8.1 ps at TT, +14.2 ps at SS), no pin over the
  slew limit, DRC and LVS clean, 1.896% worst static drop (11.94 mV),
  mean clock latency 433.3 ps, skew 84.4 ps, port skew 29.5 ps, and
  clock-pin slew 59.5 ps at TT, 0.5 ps under the limit.
* **Own checks**: flat insertion 525.3 ps and the skew within each slice
  (78.0 ps against 80) are met; the skew across the hierarchy (126.4 ps
  against 100) misses, and flat timing misses setup by 14.1 ps at SS on
  the vin valid inputs (pending rows `clock_insertion_skew` and
  `flat_timing`). The scan shift (49 chains, 21,338 flip-flops), reset
  and BIST march (20 macros, 29 of 29 runs each) checks pass on its
  sign-off netlists.
* **IR ECOs**: the slice's is `SIGNOFF PASS sor_slice_eco` (above). The
  top's put 16 straps over 79 hot regions and moved 116 clock buffers
  (setup +11.8 ps, hold +3.1 ps in its sign-off), but read 1.896% on VDD
  as before, at (87.48, 52.74) um inside `u_slice0`, where the top has
  no strap to add. That misses the 1.80% goal, the only failed check of
  `sor_top_eco` (pending row `sor_top_eco:goals:ir_drop_pct`); the flat
  drop check that follows it in `make signoff` was not run.

Every open item is a row of `signoff/pending`. The IR hot-spot ECOs
(`eco/`) are scripts on each level's final database and run within `make
signoff`; no ECO script or patch of an earlier layout is kept outside the
build.

The following table gives the targets against the measured results. Each
figure names the run or report that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice cells (planned) | 24,000 (limit 48,000) | 24,385 synthesized at RESIDENT_PATCHES = 32 | sign-off `synth_cells`, fourteenth run (run `make_signoff`, section 16) |
| Top cells, own logic (planned) | 14,000 (limit 28,000) | 28,472 synthesized, 26,203 logic cells without buffers and ties | sign-off `synth_cells` and `logic_cells`, fourteenth run |
| 64-vertex patch drain | 32 cycles | 32 | bench run `test=workload`, `bench_patch_drain_cycles` |
| Gap between done resident patches | 0 cycles | 0 | bench run `test=workload`, `bench_patch_gap_cycles` |
| Directory hit to first beat | 10 cycles | 8 | RTL assertion, doc/plan.rst section 2.3 |
| Head's last vertex to first beat, output idle | 24 cycles, 147 under bursts of DONEs | 19, 126 under bursts | bench run `test=latency`, phases 0 and 1 (run `done_latency`) |
| Line and branch coverage | 90% | top 99.72% and 99.17%, slice 99.35% and 98.64% | sign-off coverage in `make ci`, commit a69405f (the same in the fourteenth run) |
| Mutants caught | 26 of 30, 14 of 20 | top 26 and 17; slice 27 and 14 | sign-off mutants in `make ci`, commit a69405f (the same in the fourteenth run) |
| Slice placed setup WNS at SS, 943 ps | -47 ps or better | +15.1 ps | thirteenth run's slice placement, kept in the fourteenth (`runs/runs.csv`) |
| Top placed setup WNS at SS, 943 ps | -47 ps or better | +16.7 ps | fourteenth run's top placement (`runs/runs.csv`, `top_1c2ed79_place`) |
| Slice utilization | 54% (within 4 points), judged at placement | 55.6% placed | the flow's placement report, thirteenth run's slice placement, kept in the fourteenth |
| Slice area (outline goal) | at most 17,289.0 um2 | 17,289.0 um2 (166.32 x 103.95 um) | sign-off `die_area_um2`, fourteenth run |
| Slice outline | 1.6:1 | 166.32 x 103.95 um (1.6000:1) | `checks/final_targets.tcl` on the final slice, run `signoff_first_pass` |
| Channels between slices | at most 12 um | 10.53 um | `checks/final_targets.tcl` on the final top, run `make_signoff`, section 5 |
| Scan chains | about 600 flip-flops | 49 chains, 21,338 flip-flops, at most 516, all shifted | `make own-sim-checks` on the sign-off netlists, fourteenth run |
| SLVT share | at most 28% | slice 18.4%, top 19.5%, whole 18.7% | `checks/final_targets.tcl` on the final databases, run `make_signoff`, section 5 |
| Slice clock tree | 250 ps, 60 ps spread | 248.9 ps mean at SS, 47.5 ps skew | sign-off clocks, fourteenth run |
| Top clock tree | slice pins matched within 10 ps | +1.3 to +8.2 ps from target, 6.9 ps between the pins (trial T7, flow's extraction, SS) | a script on T7's final database, run `make_signoff`, section 12 |
| Insertion delay, flat | at most 595 ps | 525.3 ps | `make own-timing-checks`, fourteenth run |
| Skew, flat | 100 ps, 80 ps in a slice | 126.4 ps across the hierarchy (missed), 78.0 ps in a slice | as above |
| Cells, all levels | about 110,000 | 115,063 | sign-off `all_levels_cells`, fourteenth run |
| Slice routed setup and hold | 0 ps | +8.9 ps at SS, +3.7 ps at FF | sign-off slack, fourteenth run |
| Top routed setup and hold | 0 ps | +12.5 ps at SS; hold +2.9 ps at FF, +14.2 ps at SS | sign-off slack, fourteenth run |
| Slice DRC, LVS, routing | clean | clean (0 judged markers, 0 router violations) | sign-off, fourteenth run |
| Top DRC, LVS, routing | clean | clean (0 judged markers, 0 router violations) | sign-off, fourteenth run |
| Slice static IR drop, routed | 0.4% of the 2.4% (ECO goal 0.36%) | 0.27% (1.71 mV), 0.27% after the IR ECO | sign-off ir and `sor_slice_eco`, fourteenth run |
| Top static IR drop, routed | 2.0% of the 2.4% (ECO goal 1.80%) | 1.896% (11.94 mV); 1.896% after the IR ECO (goal missed) | sign-off ir and `sor_top_eco`, fourteenth run |
| Power at SS, workload | see the specification | slice 30.42 mW, top 160.0 mW with the four slices (estimates) | sign-off power, fourteenth run |

The fourteenth run is the `make signoff` of run `make_signoff`, section
16 (the flow of commit 13c873c). Rows that name section 5 come from
`make signoff` in a fresh clone of commit eda152b; trial T7 is described
in section 12.

![Placed top](runs/top_place.png)

The placed top (run `top_ir_placed`): the four slices in two columns, west R0
and east MY, either side of an 80 um spine with the patch directory, spill
directory and refill buffers.

## Building and testing

The project needs the tools of this machine's image on `PATH`: the
`signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7
platform in `$FLOW_HOME/platforms/asap7`. `make model` also needs rumur
(Debian package `rumur`).

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
slice's flow through global placement with its integration checks,
`flow/check_targets.tcl` on the placed slice, `signoff run --early` on
both levels, and the victim oracle below. It ends with a line
`ci: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make slice-place`, `make top-place` | flow stages to placement (database per stage under `build/`) |
| `make cases` | regenerates the bench's cases in `tests/cases/` |
| `make model` | runs the Murphi protocol models (outside CI) |
| `make check-targets-sor_slice` | floorplan and scan targets on the placed slice |
| `make slice-clock`, `slice-route`, `slice-final`, `slice-gds`, `slice-views` | slice stages after placement, the GDS and the timing views with the slice tree's mean arrival (one corner a session) |
| `make slice-clock-views` | early views of the slice's clock stage, with which the top can be placed and routed while the slice routes (`SLICE_VIEW_DIR=build/sor_slice/views_clock`) |
| `python3 scripts/ir_png.py CSV PNG --supply V` | map picture of a static drop result (`--ground` for VSS) |
| `make pictures-final` | pictures of each level's routed GDS (`runs/slice_final.png`, `runs/top_final.png`) |
| `python3 scripts/drc_bins.py REPORT` | the detailed router's violations by type, layer, 10 um square and net (the route writes a report after every iteration) |
| `make top-ir`, `top-clock`, `top-route`, `top-final`, `top-gds` | the top's placed drop from the bumps and its stages after placement |
| `make top-bump-sources` | writes `signoff/sor_top.sources.toml`, sign-off's feed points under the bumps, from the floorplan's grid |
| `make signoff` | both levels to GDS, `signoff run` on each, the IR ECO of each level with its sign-off run and the flat drop figure, then the own checks below |
| `make own-timing-checks` | flat timing across the hierarchy, clock insertion and skew, final layout targets (`checks/`) |
| `make own-sim-checks` | scan shift through every chain, the four-state reset simulation and the BIST march at every macro with and without the stuck bank bit (`checks/sim/`) |
| `make check-bist-rtl` | the BIST march check on the RTL |
| `make check-timing-bad-inputs`, `make bad-scan-link` and the other `bad-*` targets | each own check on an input that must fail it |
| `make eco` | the IR hot-spot ECO on copies of both levels' final databases (`build/sor_slice_eco`, `build/sor_top_eco`; run `ir_eco`) |
| `make eco-signoff` | `signoff run` on both ECO databases (`signoff/sor_slice_eco.toml`, `signoff/sor_top_eco.toml`) |
| `make eco-flat-ir` | slice and top drop together at 1.25 times the workload's power, against 3% per rail |
| `make eco-pictures` | sign-off's drop maps before and after the ECO (`runs/ir_eco_*.png`) |
| `make covers` | the bench with the model counterexample covers bound in (outside CI) |
| `make oracle` | the twelve bench runs with a monitor in each slice that names the spill victim by the four rules at every SPILL_REQ and fails on a request that names another (`tests/oracle/`; `tests/oracle/victim_oracle.sh COMMIT` takes another commit's slice RTL) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Hand-off views

`make handoff` writes the views of each level into `build/handoff/sor_slice/`
and `build/handoff/sor_top/`, all from the level's final database
(`build/LEVEL/final.odb`) and its final GDS, and ends with
`make check-views`. The top's timing models and reports take the slices
from the slice's hand-off models of the same mode and corner. Nothing
under `build/handoff/` is committed.

The following table lists the views of a level.

| View | Files in `build/handoff/LEVEL/` | Written by |
|---|---|---|
| Layout | `LEVEL.gds` | a copy of `build/LEVEL/final.gds` |
| Abstract | `LEVEL.lef` | `write_abstract_lef -bloat_occupied_layers`, supply pins included; the slice's M4 obstruction is cut back at its pin edges, as in the slice's flow views |
| Netlist | `LEVEL.v`, `LEVEL.pg.v` | `write_verilog` without the cells that have no signal pin, `write_verilog -include_pwr_gnd` with them |
| Parasitics | `spef/SS.spef`, `spef/TT.spef`, `spef/FF.spef` | the final stage's extraction; the kit has one rule set, so the three files are equal, as in sign-off |
| Timing models | `liberty/LEVEL_MODE_CORNER.lib`, modes `func` and `shift`, corners SS, TT and FF | `write_timing_model`, one session a mode and corner, with no driving cell on the clock ports |
| Constraints | `sdc/LEVEL.MODE.sdc` | `write_sdc` against the built tree, reference registers chosen at SS |
| Timing reports | `reports/summary.rpt`, `reports/MODE_CORNER.setup.rpt`, `.hold.rpt` and `.clock.rpt` | one session a mode and corner, with the constraints as sign-off reads them |
| Static drop | `ir/VDD.csv`, `ir/VSS.csv`, `ir/VDD.png`, `ir/VSS.png`, `ir/power.rpt` | `flow/LEVEL/ir.tcl` at the final stage (vectorless), `scripts/ir_png.py` |

`make check-views` runs two checks, and `make check-views-bad-inputs`
runs each on inputs that must fail it. `checks/view_timing.tcl` times the
top on the slice's timing models and, flat, on the slice's netlist and
extraction, and compares the worst setup and hold slack of the paths into,
out of and through the slices at every mode and corner, with and without
derates; its bounds are derived in the script. `checks/abstract_pins.py`
requires every pin of each level's abstract to be covered by a pin shape
on the same layer in the level's GDS that carries the pin's label.

`make handoff` first makes any flow stage that is out of date. Databases
made elsewhere are taken as they stand when their final files are named
with `-o`, for example `-o build/sor_slice/final.odb`, and the same for
`final.spef`, `final.def` and `final.gds` of both levels.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL: `slice/`, `top/`, and `common/` wrappers |
| `tb/` | the self-checking bench `sor_tb.sv` and the SRAM models |
| `model/` | reference model and Murphi protocol models |
| `tests/` | case generator, generated cases, planted faults |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library and per-block stages |
| `checks/` | the project's own sign-off scripts: flat timing, clock tree, layout targets, scan shift, reset, BIST march, hand-off views |
| `eco/` | the IR hot-spot ECO on the routed databases: scripts and make targets (`eco.mk`) |
| `scripts/` | CI, `make signoff`, covers and layout picture scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan, interface specification, design review, budgets, [integration datasheet](doc/integration.rst) for the chip team |
| `runs/` | run table `runs.csv` (one row per run and stage: setup WNS and TNS, hold WNS in ps, global-route overflow, DRC count, or the router's violations where a detailed route was stopped, cell area in um2), run records and pictures; `runs/trials/` holds trial scripts and their inputs, outside the build |

## Known weaknesses

These were found by the bench, the protocol models, the mutant runs, the
layout runs or by reading, and are not resolved yet.

* With seed 23 in place of 12 the bench's `links` run fails its idle gap
  check (14 idle cycles ahead of tag 34): in a full slice a one-vertex
  patch waits about 440 cycles for a slot while the slice spills the
  other stream's newest patch every 48 cycles and that stream's next
  patch takes the freed slot. The interface specification sets no gap
  bound under spill traffic. A likely cause, read from the RTL and not
  traced, is the slot table's tie-break between the streams
  (`second_first`), which turns in every contested cycle, also while no
  slot is free (run `spill_engine`, section 4).
* The bench judges a spill's victim at the ports over the window in
  which the request can have been decided, at least 38 cycles after the
  slice's previous spill (plan, section 9.1); a patch whose state is not
  certain in a cycle counts both ways. `make oracle` checks every request
  inside the slices, but only in a Verilator build with the monitor
  inserted, not in sign-off's bench.
* The `spill` run's window-edge phase provokes a choice that a patch
  opening 257 after the head overtakes only for the slice's present
  latencies: with the head leaving 24 or more cycles after the choice
  starts, the RTL that counted ages from the scan's first head passes it,
  and nothing in the bench checks that the patch opened during the choice
  (run `spill_engine`, section 5).
* `tests/gen_cases.py` does not check the width of a vertex's delay
  field (8 bits). The `spill` run's moving-head phase asks for delays of
  300 and 450 cycles, which spill into the gate field, so its stop
  patches are not held behind the phase's go flag as its description
  says; the phase still fails on the RTL it was written against.

* The global router's incremental mode, which every repair on global
  routes and every ECO uses, can stop with GRT-0228 or GRT-0229 (an edge's
  usage wrapped to 65,535); on the top it does so whenever M2 and M3 keep
  reserves, at the row ends beside the spill directory's SRAM, on any
  thread count, and the stage cannot recover in the same session (run
  `top_route`, sections 11 and 13). The flow avoids it by its settings
  only.
* The slice's ECO on the trial slice of run `slice_clock_tree`, section
  7, left the same 25 violations after a complete re-route of the block
  as among the finished wires, and 35 with the placement's padding set;
  the cause is not found (section 9). On the slices of the RTL before
  the mend the ECO's first step always ended without violations. The 6
  that stayed beside the VSS grid on the eleventh run's slice came from
  the incremental global route taking the wires off untouched nets, which
  the ECO no longer allows (run `make_signoff`, section 14).
* The slice's mean clock latency of its last trial, 248.9 ps at SS, is
  within 1.1 ps of the 250 ps target (run `slice_clock_tree`, section 8).
  Its clock gates are cloned to the leaves (298 gates for 41 in the
  RTL), so each enable net feeds up to 16 copies and the gates' enables
  are the slice's worst setup endpoints.
* The top's clock stage routes the clock on M6 and M7 with the trunk's
  double-spacing rule from the port to the branch point only.
  `clk_branch` and the two column stage nets keep the default rule,
  because with it the guides' global route ran all its extra iterations
  on overflow beside the south-east slice, dropped the rule itself, and
  left signal nets and a clock leaf detoured (run `make_signoff`,
  section 11). The flat insertion on a routed top with this stage is
  read by `make check-clock-tree` only on trial T6's top without its
  ECO.
* The ECO's route among the finished wires can stop on a pin without an
  access point (DRT-1231), and a retry in the same session begins with
  1,112 violations that no later iteration or region rip-up clears (trial
  T6, run `make_signoff`, section 11). The top's ECO and IR ECO therefore
  start again in a new session with the pin's cell freed
  (`scripts/eco_sessions.sh`); trial T7's passes stopped so once or twice
  each and then routed clean. The slice's ECO does the same since commit
  5e8ad01 (run `make_signoff`, section 13), but the region rip-up that
  follows a few violations left by its route re-routed 574 nets from
  4,311 violations and converged slowly. The slice's IR ECO still retries in
  the same session.
* Refill buffer B's 256 write data paths are clocked about 50 ps after
  their launching registers at FF (its clock pin hangs on a buffer of its
  own at the end of a 47 um feed net, whose wire delay does not shrink at
  FF as the registers' cell delays do), and all lie within a few ps of
  the 50 ps hold limit. A re-route moves them by up to 26 ps, so each ECO
  pass found new bits short: the top's ECO now gives every memory input
  within 20 ps a hold cell, which met hold on T7f (+3.1 ps), but the IR
  ECO's second pass on T7 still left -4.5 ps (run `ir_eco`, section 8).
  The memory's clock, not more hold cells, is the cause to fix.
* The subtree balance could not bring the ungated registers by the
  spine's south edge nearer than 25 to 47 ps after the mean: their tree
  comes from buffers that the legalizer put east of the refill buffers,
  and a stage up lands them later still or over the slew bound (run
  `make_signoff`, section 12). In the fourteenth run the packers' gated
  subtrees met the mean within 10 ps, but spread up to 20 ps below it,
  which with a slice's latest register set the skew across the
  hierarchy (126.4 ps, from a slice's slot table register to a packer
  register; run `make_signoff`, section 16). One or two slower threshold
  voltages on the top's early leaves, by ECO on the routed top, brought
  it to 119.9 ps on one layout, but moved the vin ports' reference (next
  item), so that layout was not handed over (run `make_signoff`,
  section 19).
* Flat, the vin inputs miss setup by 14.1 ps at SS in the fourteenth
  run (TNS -241.9 ps): `vin5_valid` passes the top's hold buffer, port
  buffer and ECO hold cell into slice 2, whose skid head gate is clocked
  88 ps before the ports' reference and takes its enable through a
  slow AO21x1. The top's ECO judges the slice's input by its timing view
  and gave the odd streams' valid inputs hold cells where the view read
  40 ps or more of setup (run `make_signoff`, section 16; sections 12
  and 15 for the earlier runs, where HB3xp67 port buffers and the
  slice's HB4xp67 input hold cells set the miss). Given LVT, the eight
  BUFx2 RVT hold cells on those valid paths left only `vin5_data[64]`
  short (-12.4 ps, TNS -25.5 ps) with flat hold still met, in a trial on
  the sixteenth run's netlists that has not been laid out (run
  `make_signoff`, section 19).
* The port budgets count from the register whose clock arrives nearest
  the mean at every corner, so any change to the top's clock leaves
  moves the reference: on the sixteenth run's netlists, leaf changes of
  9 to 88 cells moved it 1.0 to 1.2 ps later and the flat vin setup TNS
  from -241.9 ps to between -277.4 and -283.4 ps, against the -279.8 ps
  stated for that miss (`runs/trials/flat_swap_trial.sh`, run
  `make_signoff`, section 19).
* The top's ECO passes judge what `repair_design` leaves by the
  incremental global route's estimate. On the layout of section 19 the
  estimate read no miss after the second and third passes while their
  extractions read 36 and 32 scan enable pins over 320 ps at FF, and
  sign-off's electrical check failed on those 32. The present layout's
  final extraction reads none; a pass that buffers the extraction's
  misses (commit 430fcbc) mended that layout but is not in the flow.
* The top's ECO reads each port path's hold slack per corner and gives
  a hold cell to those within 15 ps at SS or 8 ps at FF, since sign-off
  reads the top flat and its port reference arrives 11.0 ps later at SS
  and 4.2 ps later at FF than the ECO session's, which sees each slice
  as one timing view. The bounds are fixed offsets read on one top
  (the thirteenth run's, run `make_signoff`, section 16), not computed
  for the top at hand.
* The top's ECO runs `repair_design` only where the extraction reads a
  slew miss, since in the incremental route it judges wires by a wire
  load model (on the top of commit 82a65d4 a third pass so made 34 slew
  misses, run `make_signoff`, section 16). The slice's ECO still runs it
  in every pass.
* The top's worst clock pin slew is 59.5 ps at TT in the fourteenth run,
  0.5 ps under sign-off's 60 ps limit (`u_directory.done[216]`); the
  flow's ECO does not check clock pin slew.
* The slice's ECO moves a tree buffer that shares a rail with another in
  the next row two rows off, but after legalization 2 of the 16 such
  buffers on the thirteenth run's route stood stacked again
  (`clkbuf_regs_3_`, `clkbuf_5_8__f_clk_zone_b_regs`); the drop there
  stayed under the limit (run `make_signoff`, section 15), and this slice
  is the fourteenth run's.
* The top's tightest setup paths are inputs into clock gate enables
  (`mem_req_ready`, `mem_rsp_valid`), since a gate is clocked about 140 ps
  before its registers; sign-off's port budgets count from a reference
  10.7 ps later than the flow's extraction, which the ECO's 12 ps setup
  margin covers.
* Global placement does not follow a mirrored macro's pins: with refill
  buffer B mirrored, every cell on its data pins was placed west of it
  (trial T5). The memories therefore stand unmirrored.
* The top's detailed route converges in six to eight passes on guides
  without detours (trials T6 and T7), but the spine's south-west column still holds the
  south-west slice's 488 spine-side pins and both refill buffers' 1,042
  pins, and the ECO's new cells land there.
* The top's clock stage repairs hold up to its cap of a tenth of the
  cells; with the memories on their nearest leaves the cap was reached
  with up to -58.1 ps left. Clocked a stage ahead, the memories left the
  repair within its cap (trial T3, run `make_signoff`, section 8).
* The core reset synchronizer's registers and other late port registers
  are moved up the tree at the clock stage, and sign-off read the top's
  port skew at 25.9 ps on trial T7f.
* The assertion added to the patch directory changes the synthesized
  top (26,843 to 27,518 cells with the same flip-flops), although
  assertions are removed before mapping.
* ABC maps the flattened top in one run, so a small RTL change moves its
  cell count: the change of the beat record's keep bit took the top from
  26,989 to 29,141 synthesized cells with the same registers (run
  `make_signoff`, section 5). Mapping the top's units apart
  (`TOP_KEEP_UNITS_ABOVE=500`) keeps such a change within its units, but
  costs 4 to 7% of the top's area without buffers and about 55 ps of its
  worst internal path at synthesis, so the top stays flat (run
  `top_synthesis`).
* Each bank of the slice now has its own copy of `bist_enable`. In the
  slice placed by `make ci` the copies stood beside the BIST controller,
  not by their banks (run `top_setup_paths`); trials r3 and r4 of run
  `slice_clock_tree`, section 8, met hold at the banks.
* Each spine memory of the top now has its own copy of the top BIST's
  `bist_enable`. Before, one decode of the BIST state drove all four
  memories' selects, and in trial T5 on commit 25ff954 (extraction before
  its ECO, run `make_signoff`, section 11) it set the worst setup paths at SS, -570.4 ps into refill
  buffer B's write data and -264.2 ps into refill buffer A's. Trials T6
  and T7 have routed the copies; nothing in the flow places them by their
  memories, as the slice's copies showed.
* The patch directory's walker still reads the done bits through a
  256-way select, and `walk_want` reaches stage 3's stall and busy check.
  In the synthesized top it is the worst start to the done bits and the
  command registers once stage 3 reads its bits in stage 2 (run
  `top_setup_paths`, section 8). The bench reaches each correction of
  the stage 3 bits only in cases swept around one alignment, and the
  corrections for stage 3's own DONE and GRANT only through a duplicate
  DONE, a protocol error. The spill-done correction changes no decision
  that the protocol allows, so only the assertion on the corrected bits,
  the induction proof and the cover build see it.
* The rule of `head_busy` is redundant in the RTL, because the walker has
  queued a done head, or is reading it, whenever a SPILL_REQ of it is
  decided, and rule 10 refuses it as well. The rule of `buffer_order` is
  redundant too, since the head control's in-order queue already gives the
  order. `spill_drained` occurs in 2 of 6 rounds. The bench case of
  `r4_whole_spill` was not tried against RTL with its rule taken out,
  because the rule has no single place in the RTL.
* A DONE waits behind the DONEs of its slice, one each 4 cycles under
  bursts, because the event link has two credits and the arbiter serves
  the four slices in turn. While the walker reads a run of one-beat
  patches in every cycle, the directory decides no event. The head's first
  beat therefore comes up to 147 cycles after its last vertex under bursts
  (126 in bench run `test=latency`), and a resident patch is sure to follow
  the one before it without idle cycles only 407 cycles after its last
  vertex. In that run, patches complete for 200 cycles still left 2 idle
  cycles each (interface specification, section 5.2, run
  `done_latency`). With spill traffic no bound follows from the block. The
  gap check of the bench therefore applies only to patches complete for
  407 cycles, which leaves 2,254 of the 3,670 patches it checked across
  the twelve runs with a lead of 24 cycles.
* RTL lines not reachable from the ports: the defensive orderings of
  `sor_slot_table` (a commit meeting a discarded slot, a FREE meeting a
  slot no longer open), the default state of `sor_spill_engine`, the
  saturation of the hit counter in `sor_head_ctrl`, and a lookup that
  never arrives late in `sor_refill`.
* The Murphi models run at 3 tags and 2 spill entries, because the planned
  4-tag size did not finish.
* Mutant survivors that no port can show (a refill buffer's enable held
  on, a reset synchronizer released one cycle early, a slower spill grant)
  stay in the top's draw, and drains from slots 27 to 31 are still thin in
  the slice's draw.
* A tag used twice while both patches are open is seen only when the
  second completes, as the interface specification states in section 8.
* Sustained one-vertex patches run below one patch a cycle, because each
  patch needs its own directory event and the event link has two credits.
* The bench alone cannot see whether a BIST run marched every macro.
  `make check-bist-final` counts the march at each macro's pins and has
  shown it for every run on slice r4, the top's routed trial without its
  ECO and trial T7f's ECO'd top (run `bist_final`, section 6), but not
  yet on a present `make signoff` or an IR ECO's netlists. At the top's shorter macros a march read cannot be told
  from a read of an aliased row, and the check runs in two states from
  one start.
* The scan shift check proves chain order and polarity at zero delay, and
  the reset check covers both resets together only. Both find a
  synchronizer's first stage by structure, since its RTL name does not
  survive synthesis. The SDCs set no clock-path transition limit, so clock
  slew is judged by sign-off's 60 ps at TT alone.
* The slice's timing models fail the hand-off views check in shift mode
  at TT and FF: the top reaches `u_slice3`'s scan pin with a 223.6 ps
  edge at TT, which slows the slice's first hold cell by 70 ps, and the
  model's scalar check arcs were written behind a 10 ps edge, so the top
  on the models reads 57 ps more setup slack than flat (run
  `handoff_views`, section 3). The models also carry no derate inside
  the slice and an ideal clock edge at `clk`; at func FF the top on the
  models meets hold into the slices (+6.3 ps) where flat timing misses
  it (-5.2 ps).
* The flow's slice views read the kit's clock gate views with their arc
  condition and differ from the hand-off models, which read them as
  sign-off does, by up to 16.7 ps at SS (run `handoff_views`, section 2).
* The top's IR drop on VDD stood 0.01 points under its 2.0% share
  (1.99%, run `make_signoff`, section 5); the trial of the present flow
  read 1.12% (run `top_clock_trunk`, section 7). Both use typical-only
  SRAM views.