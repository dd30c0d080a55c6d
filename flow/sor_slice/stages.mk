# ======================================================================
# stages.mk : implementation stages of sor_slice
# ======================================================================

SLICE_PARAMETERS ?=

.PHONY: slice-route slice-final slice-gds slice-views slice-clock-views slice-signoff

build/sor_slice/synth.inputs: SETTINGS = $(SLICE_PARAMETERS)
build/sor_slice/synth.inputs: $(SLICE_RTL) flow/lib/synth.tcl flow/lib/platform.tcl FORCE
	$(fingerprint)

build/sor_slice/synth.v: build/sor_slice/synth.inputs
	$(call run_stage,sor_slice,synth,DESIGN=sor_slice NETLIST=$@ CLOCK_PERIOD_PS=943 \
	  MACROS="fakeram_256x128" VERILOG_FILES="$(SLICE_RTL)" PARAMETERS="$(SLICE_PARAMETERS)" \
	  $(YOSYS) -c flow/lib/synth.tcl)

build/sor_slice/floorplan.inputs: build/sor_slice/synth.v $(FLOW_LIB) \
  flow/sor_slice/setup.tcl flow/sor_slice/floorplan.tcl flow/sor_slice/pdn.tcl FORCE
	$(fingerprint)

build/sor_slice/floorplan.odb: build/sor_slice/floorplan.inputs
	$(call run_stage,sor_slice,floorplan,$(OPENROAD_RUN) flow/sor_slice/floorplan.tcl)

build/sor_slice/gplace.inputs: build/sor_slice/floorplan.odb $(FLOW_LIB) \
  flow/sor_slice/setup.tcl flow/sor_slice/gplace.tcl constraints/sor_slice.func.sdc FORCE
	$(fingerprint)

build/sor_slice/gplace.odb: build/sor_slice/gplace.inputs
	$(call run_stage,sor_slice,gplace,$(OPENROAD_RUN) flow/sor_slice/gplace.tcl)

build/sor_slice/place.inputs: build/sor_slice/gplace.odb $(FLOW_LIB) \
  flow/sor_slice/setup.tcl flow/sor_slice/place.tcl constraints/sor_slice.func.sdc FORCE
	$(fingerprint)

build/sor_slice/place.odb: build/sor_slice/place.inputs
	$(call run_stage,sor_slice,place,$(OPENROAD_RUN) flow/sor_slice/place.tcl)

slice-place: build/sor_slice/place.odb

build/sor_slice/clock.inputs: build/sor_slice/place.odb $(FLOW_LIB) \
  flow/sor_slice/setup.tcl flow/sor_slice/clock.tcl constraints/sor_slice.func.sdc FORCE
	$(fingerprint)

build/sor_slice/clock.odb: build/sor_slice/clock.inputs
	$(call run_stage,sor_slice,clock,$(OPENROAD_RUN) flow/sor_slice/clock.tcl)

slice-clock: build/sor_slice/clock.odb

# Static drop of the placed slice, an estimate without a workload
slice-ir: build/sor_slice/place.odb flow/sor_slice/ir.tcl
	$(call run_stage,sor_slice,ir,$(OPENROAD_RUN) flow/sor_slice/ir.tcl)
	@grep -E "Net|Worstcase IR|Percentage" build/sor_slice/logs/ir.log

build/sor_slice/route.inputs: build/sor_slice/clock.odb $(FLOW_LIB) flow/lib/route.tcl \
  flow/sor_slice/setup.tcl flow/sor_slice/route.tcl constraints/sor_slice.func.sdc FORCE
	$(fingerprint)

build/sor_slice/route.odb: build/sor_slice/route.inputs
	$(call run_stage,sor_slice,route,$(OPENROAD_RUN) flow/sor_slice/route.tcl)

slice-route: build/sor_slice/route.odb

# Last repairs on the routed slice, against extracted parasitics
build/sor_slice/final.inputs: build/sor_slice/route.odb $(FLOW_LIB) flow/lib/route.tcl \
  flow/lib/finish.tcl flow/sor_slice/setup.tcl flow/sor_slice/extract.tcl flow/sor_slice/eco.tcl \
  flow/sor_slice/stages.mk scripts/eco_sessions.sh constraints/sor_slice.func.sdc FORCE
	$(fingerprint)

# A pin without an access point stops the ECO's route, which then starts
# again in a new session, as at the top. A retry in the same session began
# with 2,402 violations and kept 872 after ten iterations (run
# make_signoff, section 13). A second pass repairs against the first
# one's extraction, as at the top: on the slice of commit da865d4 the
# first pass repaired setup from -25.2 ps to +4.8 ps on its own estimate,
# and its routed extraction read -2.0 ps (run make_signoff, section 14).
# A third takes up what the second leaves: on the slice of commit e746b45
# the second pass's repair met the slew limit on its own estimate, and
# sign-off read 342 ps against 320 at SS on one scan enable pin of a
# clock gate (run make_signoff, section 15). A pass that finds nothing to
# repair only writes its database again.
build/sor_slice/final.odb build/sor_slice/final.def build/sor_slice/final.spef &: build/sor_slice/final.inputs
	$(call run_stage,sor_slice,extract,STAGE=route $(OPENROAD_RUN) flow/sor_slice/extract.tcl)
	$(call run_stage,sor_slice,eco,ECO_TO=eco1 scripts/eco_sessions.sh build/sor_slice/reports/eco.access_pins \
	  $(OPENROAD_RUN) flow/sor_slice/eco.tcl)
	$(call run_stage,sor_slice,eco2,ECO_FROM=eco1 ECO_TO=eco2 ECO_NAME=eco2 scripts/eco_sessions.sh build/sor_slice/reports/eco2.access_pins \
	  $(OPENROAD_RUN) flow/sor_slice/eco.tcl)
	$(call run_stage,sor_slice,eco3,ECO_FROM=eco2 ECO_NAME=eco3 scripts/eco_sessions.sh build/sor_slice/reports/eco3.access_pins \
	  $(OPENROAD_RUN) flow/sor_slice/eco.tcl)

slice-final: build/sor_slice/final.odb

# ----------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------
# KLayout finds the LEFs of a .lyt relative to the DEF's folder, so the
# technology file is written next to the DEF. The banks have no layout
# in the kit and stay empty cells.
KIT_DIR   = $(FLOW_HOME)/platforms/asap7
SLICE_GDS = $(foreach flavour,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
SLICE_STREAM_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x128.lef

build/sor_slice/final.gds: build/sor_slice/final.def
	@echo "== sor_slice gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output build/sor_slice/final.lyt --lef-files $(SLICE_STREAM_LEFS) --reference-dir build/sor_slice
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sor_slice \
	  -rd in_def=$(realpath build/sor_slice/final.def) -rd in_files="$(SLICE_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=build/sor_slice/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/sor_slice/logs/gds.log 2>&1 \
	  || { tail -40 build/sor_slice/logs/gds.log; exit 1; }
	@grep -E "ERROR|WARN" build/sor_slice/logs/gds.log | head -20 || true

slice-gds: build/sor_slice/final.gds

# Abstract and timing views of the routed slice, one corner a session
SLICE_VIEWS = $(foreach corner,SS TT FF,build/sor_slice/views/sor_slice_$(corner).lib)

build/sor_slice/views.inputs: build/sor_slice/final.odb build/sor_slice/final.spef $(FLOW_LIB) \
  flow/sor_slice/setup.tcl flow/sor_slice/views.tcl flow/lib/abstract.tcl constraints/sor_slice.func.sdc FORCE
	$(fingerprint)

$(SLICE_VIEWS) build/sor_slice/views/sor_slice.lef build/sor_slice/views/sor_slice_SS.latency &: build/sor_slice/views.inputs
	@for corner in SS TT FF; do \
	  echo "== sor_slice views_$$corner"; \
	  CORNER=$$corner $(OPENROAD_RUN) flow/sor_slice/views.tcl \
	    > build/sor_slice/logs/views_$$corner.log 2>&1 \
	    || { tail -40 build/sor_slice/logs/views_$$corner.log; exit 1; }; \
	done

slice-views: $(SLICE_VIEWS)

# Early views of the clock stage, with which the top can be placed and
# routed while the slice routes (make top-route SLICE_VIEW_DIR=build/sor_slice/views_clock)
SLICE_CLOCK_VIEWS = $(foreach corner,SS TT FF,build/sor_slice/views_clock/sor_slice_$(corner).lib)

build/sor_slice/views_clock.inputs: build/sor_slice/clock.odb $(FLOW_LIB) \
  flow/sor_slice/setup.tcl flow/sor_slice/views.tcl flow/lib/abstract.tcl constraints/sor_slice.func.sdc FORCE
	$(fingerprint)

$(SLICE_CLOCK_VIEWS) build/sor_slice/views_clock/sor_slice.lef build/sor_slice/views_clock/sor_slice_SS.latency &: build/sor_slice/views_clock.inputs
	@for corner in SS TT FF; do \
	  echo "== sor_slice views_clock_$$corner"; \
	  VIEW_STAGE=clock CORNER=$$corner $(OPENROAD_RUN) flow/sor_slice/views.tcl \
	    > build/sor_slice/logs/views_clock_$$corner.log 2>&1 \
	    || { tail -40 build/sor_slice/logs/views_clock_$$corner.log; exit 1; }; \
	done

slice-clock-views: $(SLICE_CLOCK_VIEWS)

# Full sign-off of the slice
slice-signoff: build/sor_slice/final.odb build/sor_slice/final.gds $(SLICE_VIEWS)
	signoff run signoff/sor_slice.toml --out build/signoff/sor_slice

# Cell counts over the legal range of resident patches
SIZES = 24 32 48
slice-sizes: $(foreach size,$(SIZES),build/flow/resident_$(size)/synth.v)

build/flow/resident_%/synth.v: $(SLICE_RTL) flow/lib/synth.tcl flow/lib/platform.tcl
	@mkdir -p $(dir $@)
	DESIGN=sor_slice NETLIST=$@ CLOCK_PERIOD_PS=943 MACROS="fakeram_256x128" \
	  VERILOG_FILES="$(SLICE_RTL)" PARAMETERS="RESIDENT_PATCHES $*" \
	  $(YOSYS) -c flow/lib/synth.tcl > $(dir $@)synth.log 2>&1
	@tail -4 $(dir $@)synth.stat.txt

