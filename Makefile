# ======================================================================
# Makefile : Sakai-SOR build, test and sign-off entry points
# ======================================================================

SHELL   := /bin/bash
THREADS ?= 4
PYTHON  ?= python3

.PHONY: all ci cases model bench bench-slice covers oracle signoff pictures pictures-final

all: ci

# ----------------------------------------------------------------------
# Test inputs and models
# ----------------------------------------------------------------------
cases:
	$(PYTHON) tests/gen_cases.py

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------
bench:
	signoff run signoff/sor_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-slice:
	signoff run signoff/sor_slice.toml --only lock,design,bench --out build/signoff/bench_slice

# Bench runs with the model counterexample covers bound in (outside CI)
covers:
	scripts/covers.sh

# Bench runs with the spill victim oracle bound in the slices
oracle:
	tests/oracle/victim_oracle.sh

-include flow/flow.mk
-include checks/timing.mk
-include checks/sim.mk
-include flow/handoff.mk
-include checks/views.mk
-include eco/eco.mk

# ----------------------------------------------------------------------
# Continuous integration and target checks
# ----------------------------------------------------------------------
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Both levels to GDS, the sign-off runs, then the own checks
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

check-targets-%:
	BLOCK=$* DATABASE=build/$*/place.odb openroad -no_init -no_splash -exit flow/check_targets.tcl

# ----------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------
KIT_LEF  = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEF = $(KIT_LEF)/asap7_tech_1x_201209.lef,$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_DFFHQNV2X.lef

runs/slice_place.png: build/sor_slice/place.odb scripts/layout_png.py
	echo "read_db $<; write_def build/sor_slice/place.def" | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/layout_png.py -rd layout=build/sor_slice/place.def \
	  -rd lefs=$(CELL_LEF),$(KIT_LEF)/fakeram_256x128.lef -rd png=$@

runs/top_place.png: build/sor_top/place.odb scripts/layout_png.py
	echo "read_db $<; write_def build/sor_top/place.def" | openroad -no_init -no_splash -exit
	klayout -zz -r scripts/layout_png.py -rd layout=build/sor_top/place.def \
	  -rd lefs=$(CELL_LEF),$(KIT_LEF)/fakeram7_256x32.lef,$(KIT_LEF)/fakeram7_128x64.lef,$(KIT_LEF)/fakeram7_64x256.lef,$(abspath build/sor_slice/views/sor_slice.lef) -rd png=$@

# Routing layers M2 to M7 of each level's GDS
runs/slice_final.png: build/sor_slice/final.gds scripts/gds_png.py
	klayout -zz -r scripts/gds_png.py -rd gds=$< -rd png=$@

runs/top_final.png: build/sor_top/final.gds scripts/gds_png.py
	klayout -zz -r scripts/gds_png.py -rd gds=$< -rd png=$@

pictures: runs/slice_place.png runs/top_place.png

pictures-final: runs/slice_final.png runs/top_final.png
