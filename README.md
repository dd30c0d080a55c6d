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

The design is not signed off. RTL, bench, coverage, constraints and the
flow through the clock tree are complete for both levels, and the RTL is
frozen at commit 9a0ee6f (doc/plan.rst section 9.3). The slice has its
clock tree and global route without overflow. Its detailed routes with
double-width clock wires stalled on the kit's Rect Only rule; the route
with double spacing alone (setup -30.2 ps, hold -8.9 ps after repair at
global route) had 6,772 violations after two iterations and was stopped
unfinished (run `slice_route`). The top's tree is matched to the
slice's own tree through the slices' clock-stage views (run
`top_clock_balance`); its global route has no overflow and its detailed
route was stopped after two passes (run `top_route`). Neither level has a
GDS or a full sign-off run yet. Every open item is listed in
`signoff/pending`.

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
| Slice utilization | 54% | 54.4% placed, 56.9% after the tree | runs `slice_ir_grid`, `slice_clock_tree` |
| Slice outline | 1.6:1 | 166.32 x 103.95 um | `checks/final_targets.tcl` on the clock stage |
| Channels between slices | at most 12 um | 11.88 um | `checks/final_targets.tcl` on the clock stage |
| Scan chains | about 600 flip-flops | 49 chains, at most 513, all shifted | `make own-sim-checks` on the clock-stage netlists |
| SLVT share | at most 28% | slice 19.7%, top 15.9%, whole 18.7% | `checks/final_targets.tcl` on the clock stage |
| Slice clock tree | 250 ps, 60 ps spread | 284.7 ps mean at SS, 44.8 ps spread (placement estimate) | run `slice_route`, clock stage |
| Top clock tree | slice pins matched within 10 ps | pins 294.1 to 295.6 ps (1.5 ps apart), spine 547.1 ps mean, 47.5 ps spread | run `top_clock_balance` |
| Insertion delay, flat | at most 595 ps | 591.6 ps (estimated wires) | `make check-clock-tree` on the clock stages of this pass |
| Skew, flat | 100 ps, 80 ps in a slice | 123.2 ps, 68.0 ps (estimated wires) | `make check-clock-tree` on the clock stages of this pass |
| Top static IR drop | 2.0% of the 2.4% | 1.45% VDD, 1.37% VSS placed; 2.06% VDD, 1.88% VSS after the tree (vectorless estimates) | runs `top_ir_placed`, `top_clock_balance` |
| Slice static IR drop | 0.4% of the 2.4% | 0.38% VDD, 0.59% VSS (clock stage, vectorless estimate) | run `slice_ir_grid` |
| Routed timing, DRC, LVS, routed IR | see the specification | not run | no routed database yet |

The figures come from the runs and reports named in the table: the clock-tree rows from the runs of commits 0d8536d to the current one, the rest as landed in commit d73ec2a (the top cell count from commit a4b26b9).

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

* Neither level is routed to a clean database yet. On the slice, double
  width on the clock wires breaks the kit's Rect Only rule on M4 and M5
  where they join pins and vias of default width, so the detailed routes
  with wide clock wires stalled (run `slice_route`); without them the leaf
  spread at global route was 91 ps in an earlier pass. The clock stage now
  sets double spacing alone; its route was stopped after two iterations
  (6,772 violations, none Rect Only), with setup -30.2 ps after repair at
  global route, where the slot table's clock gates clock 160 ps before
  some of their launching registers. The top's detailed route needs more than a session's remainder
  (21,044 violations after two passes, run `top_route`).
* The top was placed and its tree built on the slice's clock-stage views
  (`make slice-clock-views`), whose tree reads 255.6 ps at SS; the routed
  views may differ. The spine's tree starts behind five delay buffers to
  meet the slices, and flat skew across the hierarchy still reads 123.2 ps
  against 100 ps with estimated wires.
* The top's memory request register loads through a clock gate whose
  enable depends on `mem_req_ready` (425 ps input budget), while the gate
  clocks 185 ps before the registers' mean: -81.1 ps at the clock stage.
  Hold repair at the top's clock stage stops at its cap (3,666 buffers),
  leaving the memory response inputs at about -54 ps.
* The slice's `bist_enable` register drives the write data of all four
  banks through about 20 repeaters (-8.3 ps after repair at global route).
* The top's drop after the tree reads 2.06% VDD against its 2.0% share
  (vectorless, clock stage), at the root buffers of the spill packers'
  gated trees, which stand together in the spine (run `top_clock_balance`,
  map `runs/top_ir_clock.png`).
* The slice's drop estimate at the clock stage (0.59% VSS) is over its
  0.4% share at bank 3's east halo edge. The straps were moved 0.3 um off
  the halo in the committed grid, which has not been measured again; its
  floorplan reports 110 missing M4 to M5 vias (PDN-0110) where an M5
  strap only touches bank 0's supply bar at x = 31.13 um.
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
