# Sakai-SOR

Sakai-SOR is the tessellation stream-out reorderer of one graphics engine.
It takes vertices from eight tessellator streams, in which patches complete
out of order, and emits them on one 256-bit capture stream with every patch
in sequence order. Patches that do not fit on chip are spilled to memory and
read back in their turn. The block is built in ASAP7 at 1.06 GHz (943 ps) as
four hardened slices (`sor_slice`) and a top (`sor_top`) with 20 SRAM
macros.

![Placed slice](runs/slice_place.png)

The placed slice (run `slice_ir_grid`): the four vertex banks in facing
pairs (grey), flip-flops (blue), logic (green) and buffers (orange), with
the vertex ports on the west edge and the links to the top on the east edge.

## Status

The design is not signed off. Both levels have been taken to GDS and
given a full sign-off run in both modes at every corner (run
`signoff_first_pass`). The RTL is frozen at commit 9a0ee6f (doc/plan.rst
section 9.3).

- The slice routes without violations (run `slice_route`, section 7) and
  its run is SIGNOFF OPEN: drc, lvs, routing, IR drop, power, gate-level
  simulation and equivalence pass; setup (-48.2 ps at SS, 18 endpoints),
  clock port skew and slew, electrical slew and one reset crossing stay
  open in `signoff/pending`.
- The top routes without router violations (run `top_route`, section 7)
  and its run fails on the slices' pin edges (routing, LVS and DRC: top
  wires inside the slices' edges, through a run-time copy of the slice's
  abstract), on setup (-100.2 ps) and hold (-70.6 ps), clock-pin slew and
  port buffers. The abstract, the port buffers and the slice views were
  changed for the next top route, whose global route overflowed beside
  the south refill buffer (run `top_route`, section 8).

Every open item is listed in `signoff/pending`.

The following table gives the targets against the measured results. Each
figure names the run or report that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice cells (planned) | 24,000 (limit 48,000) | 23,422 at RESIDENT_PATCHES = 32 | slice synthesis, doc/plan.rst section 10 |
| Top cells, own logic (planned) | 14,000 (limit 28,000) | 26,981 | top synthesis, doc/plan.rst section 10 |
| 64-vertex patch drain | 32 cycles | 32 | bench run `test=workload`, `bench_patch_drain_cycles` |
| Gap between done resident patches | 0 cycles | 0 | bench run `test=workload`, `bench_patch_gap_cycles` |
| Directory hit to first beat | 10 cycles | 8 | RTL assertion, doc/plan.rst section 2.3 |
| Line and branch coverage | 90% | top 99.70% and 99.15%, slice 99.31% and 98.58% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | top 26 and 19; slice 27 and 15 | sign-off mutants |
| Slice placed setup WNS at SS, 943 ps | -47 ps or better | +18.5 ps | run `slice_ir_grid` |
| Top placed setup WNS at SS, 943 ps | -47 ps or better | -29.1 ps | run `top_ir_placed` |
| Slice utilization | 54% (within 4 points) | 54.4% placed, 57.7% routed | run `slice_ir_grid`; `checks/final_targets.tcl` on the final slice, run `signoff_first_pass` |
| Slice outline | 1.6:1 | 166.32 x 103.95 um (1.6000:1) | `checks/final_targets.tcl` on the final slice, run `signoff_first_pass` |
| Channels between slices | at most 12 um | 10.53 um | `checks/final_targets.tcl` on the final top, run `signoff_first_pass` |
| Scan chains | about 600 flip-flops | 49 chains, at most 513, all shifted (Verilator and Icarus) | `make own-sim-checks` on the sign-off netlists, run `signoff_first_pass` |
| SLVT share | at most 28% | slice 19.2%, top 15.1%, whole 18.3% | `checks/final_targets.tcl` on the final databases, run `signoff_first_pass` |
| Slice clock tree | 250 ps, 60 ps spread | 276.1 ps mean at SS, 86.2 ps skew | sign-off clocks (`clock_latency_ns`, `clock_skew_ns`), run `signoff_first_pass` |
| Top clock tree | slice pins matched within 10 ps | pins 293.9 to 295.6 ps (1.8 ps apart), spine 530.0 ps mean, 73.8 ps spread, pins 20.3 ps after their target | run `top_route`, section 7 |
| Insertion delay, flat | at most 595 ps | 596.3 ps | `make check-clock-tree` on the sign-off netlists and parasitics, run `signoff_first_pass` |
| Skew, flat | 100 ps, 80 ps in a slice | 200.4 ps, 124.1 ps | `make check-clock-tree` on the sign-off netlists and parasitics, run `signoff_first_pass` |
| Cells, all levels | about 110,000 | 110,056 | sign-off `all_levels_cells`, run `signoff_first_pass` |
| Slice routed setup and hold at SS | 0 ps | -48.2 ps, +0.7 ps | run `signoff_first_pass` |
| Top routed setup and hold | 0 ps | -100.2 ps at SS, -70.6 ps at FF | run `signoff_first_pass` |
| Slice DRC, LVS, routing | clean | clean (0 markers, 0 shorts, 0 router violations) | run `signoff_first_pass` |
| Top DRC, LVS, routing | clean | 17 markers, 17 shorts, 441 rule violations, all at the slices' pin edges | run `signoff_first_pass` |
| Slice static IR drop, routed | 0.4% of the 2.4% | 0.28% VDD, 0.30% VSS | run `signoff_first_pass` (sign-off ir) |
| Top static IR drop, routed | 2.0% of the 2.4% | 1.94% VDD, 1.86% VSS | run `signoff_first_pass` (sign-off ir) |
| Power at SS, workload | see the specification | slice 31.15 mW, top 162.3 mW | run `signoff_first_pass` (sign-off power) |

The figures come from the runs and reports named in the table. The rows of run `signoff_first_pass` come from the sign-off runs of commit 4789740 (top) and ec8faf4 (slice) and the own checks on their netlists; the top clock tree from run `top_route` (commit c2b3f3c); the rest as landed in commit d73ec2a (the top cell count from commit a4b26b9).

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
`flow/check_targets.tcl` on the placed slice, and `signoff run --early` on
both levels. It ends with a line `ci: N passed, N failed`.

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
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks below |
| `make own-timing-checks` | flat timing across the hierarchy, clock insertion and skew, final layout targets (`checks/`) |
| `make own-sim-checks` | scan shift through every chain and the four-state reset simulation (`checks/sim/`) |
| `make check-timing-bad-inputs`, `make bad-scan-link` and the other `bad-*` targets | each own check on an input that must fail it |
| `make covers` | the bench with the model counterexample covers bound in (outside CI) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL: `slice/`, `top/`, and `common/` wrappers |
| `tb/` | the self-checking bench `sor_tb.sv` and the SRAM models |
| `model/` | reference model and Murphi protocol models |
| `tests/` | case generator, generated cases, planted faults |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library and per-block stages |
| `checks/` | the project's own sign-off scripts: flat timing, clock tree, layout targets, scan shift, reset |
| `scripts/` | CI, `make signoff`, covers and layout picture scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan, interface specification, design review, budgets |
| `runs/` | run table `runs.csv` (one row per run and stage: setup WNS and TNS, hold WNS in ps, global-route overflow, DRC count, or the router's violations where a detailed route was stopped, cell area in um2), run records and pictures |

## Known weaknesses

These were found by the bench, the protocol models, the mutant runs, the
layout runs or by reading, and are not resolved yet.

* The top's routed database of this pass has top wires and vias inside
  the slices' pin edges, where a run-time copy of the slice's abstract
  opened M3 to M5 for pin access: 441 routing rule violations, 17 LVS
  shorts and 17 DRC markers at sign-off (run `signoff_first_pass`). The
  abstract now covers M3 and M5 to the edges and M4 to the pins' depth;
  the top's global route on it, with port buffers, overflowed in 22
  gcells beside the south refill buffer, where the memory ports' wires
  and buffers meet (167 overflows, run `top_route`, section 8).
* The top was placed and its tree built on the slice's clock-stage views
  (255.6 ps at SS); the routed slice reads 267.3 ps. The spine's tree
  spread 73.8 ps, and the guard on its latest register (560 ps) left the
  slice pins 20.3 ps late. Flat, the insertion reads 596.3 ps against 595
  and the skew 200.4 ps across the hierarchy and 124.1 ps within a slice
  (run `signoff_first_pass`).
* Top setup misses by 100.2 ps at SS from the directory's done flags to
  the patch directory's address, and hold by 70.6 ps at FF on the memory
  response inputs, where hold repair stops at its cap of a tenth of the
  cells. A clock gate on the memory request register takes its enable
  from `mem_req_ready` and clocks early (-81.1 ps at an earlier clock
  stage).
* The slice misses setup by 48.2 ps after its ECO stage, which had met
  +4.0 ps before the ECO's own route; its port skew (58.1 ps against
  47.2), clock-pin slew (82.1 ps at TT on 7 pins) and data slew (58 pins,
  at the banks' data inputs) are open. `rst_n` reaches clock-gate enables
  through the vertex ports' ready cut, which the reset crossing rule does
  not allow.
* The slice's `bist_enable` register drives the write data of all four
  banks through about 20 repeaters.
* The model cases `head_busy` and `pipeline_bypass` are never reached from
  the ports, so `make covers` fails runs `full` and `spill`; the rule of
  `buffer_order` is redundant in the RTL, since the head control's in-order
  queue already gives the order; `spill_drained` occurs in 2 of 6 rounds.
  The bench case of `r4_whole_spill` was not tried against RTL with its rule
  taken out, because the rule has no single place in the RTL.
* A DONE can take up to 51 cycles under bursts of DONEs or while the
  walker reads every cycle, and a complete resident patch then leaves 2 to
  3 idle cycles. The interface specification gives the 24 cycles only with
  the output idle. The bench's gap check assumes 24, and the burst stimulus
  that showed this (run `spill` seed 5, cycle 15587, tag 230) is not in the
  bench.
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
* The bench cannot see whether a repeated BIST run marched the top's
  macros, because it cannot plant a macro fault; such a fault was found by
  reading and fixed.
* The scan shift check proves chain order and polarity at zero delay, and
  the reset check covers both resets together only. Both find a
  synchronizer's first stage by structure, since its RTL name does not
  survive synthesis. The SDCs set no clock-path transition limit, so clock
  slew is judged by sign-off's 60 ps at TT alone.
* The own checks have run on the clock-stage databases with estimated
  wires only; sign-off's routed netlists and SPEF do not exist yet.
* `make signoff` builds the top on the routed slice's views. The top of
  this pass was built on the clock-stage views instead
  (`SLICE_VIEW_DIR=build/sor_slice/views_clock`), so that it could route
  while the slice routed, and `make signoff` has not been run from a clean
  checkout.
