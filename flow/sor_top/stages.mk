# ======================================================================
# stages.mk : implementation stages of sor_top
# ======================================================================

TOP_MACROS = fakeram7_256x32 fakeram7_128x64 fakeram7_64x256

SLICE_VIEW_DIR ?= build/sor_slice/views
export SLICE_VIEW_DIR
TOP_SLICE_VIEWS = $(foreach corner,SS TT FF,$(SLICE_VIEW_DIR)/sor_slice_$(corner).lib) \
  $(SLICE_VIEW_DIR)/sor_slice.lef $(SLICE_VIEW_DIR)/sor_slice_SS.latency

# The top is synthesized flat. TOP_KEEP_UNITS_ABOVE=500 maps each unit
# above 500 estimated gates on its own, which keeps an edit's cells within
# its unit but costs 4 to 7% of the top's area without buffers and about
# 55 ps of its worst internal path at synthesis (run top_synthesis). The
# register file stays in the top's own logic either way, so that its
# handshake registers keep the names that sign-off's crossing entries
# give them.
TOP_KEEP_UNITS_ABOVE ?=
TOP_FLAT_UNITS        = sor_reg_file

build/sor_top/synth.inputs: SETTINGS = $(TOP_KEEP_UNITS_ABOVE)
build/sor_top/synth.inputs: $(TOP_RTL) rtl/slice/sor_slice.v flow/lib/synth.tcl flow/lib/platform.tcl FORCE
	$(fingerprint)

build/sor_top/synth.v: build/sor_top/synth.inputs
	$(call run_stage,sor_top,synth,DESIGN=sor_top NETLIST=$@ CLOCK_PERIOD_PS=943 \
	  MACROS="$(TOP_MACROS)" VERILOG_FILES="$(TOP_RTL)" HARDENED_FILES=rtl/slice/sor_slice.v \
	  KEEP_UNITS_ABOVE="$(TOP_KEEP_UNITS_ABOVE)" FLAT_UNITS="$(TOP_FLAT_UNITS)" YOSYS="$(YOSYS)" \
	  $(YOSYS) -c flow/lib/synth.tcl)

build/sor_top/floorplan.inputs: build/sor_top/synth.v $(TOP_SLICE_VIEWS) \
  $(FLOW_LIB) flow/sor_top/setup.tcl flow/sor_top/floorplan.tcl flow/sor_top/pdn.tcl FORCE
	$(fingerprint)

build/sor_top/floorplan.odb: build/sor_top/floorplan.inputs
	$(call run_stage,sor_top,floorplan,$(OPENROAD_RUN) flow/sor_top/floorplan.tcl)

build/sor_top/gplace.inputs: build/sor_top/floorplan.odb $(TOP_SLICE_VIEWS) $(FLOW_LIB) \
  flow/sor_top/setup.tcl flow/sor_top/gplace.tcl constraints/sor_top.func.sdc FORCE
	$(fingerprint)

build/sor_top/gplace.odb: build/sor_top/gplace.inputs
	$(call run_stage,sor_top,gplace,$(OPENROAD_RUN) flow/sor_top/gplace.tcl)

build/sor_top/place.inputs: build/sor_top/gplace.odb $(TOP_SLICE_VIEWS) $(FLOW_LIB) \
  flow/sor_top/setup.tcl flow/sor_top/place.tcl constraints/sor_top.func.sdc FORCE
	$(fingerprint)

build/sor_top/place.odb: build/sor_top/place.inputs
	$(call run_stage,sor_top,place,$(OPENROAD_RUN) flow/sor_top/place.tcl)

top-place: build/sor_top/place.odb

.PHONY: top-ir top-clock top-route top-final top-gds

# Static drop of the placed top, fed from the bumps
top-ir: build/sor_top/place.odb flow/sor_top/ir.tcl
	$(call run_stage,sor_top,ir,STAGE=place $(OPENROAD_RUN) flow/sor_top/ir.tcl)
	@grep -E "total drawn|Net |Worstcase IR|Percentage" build/sor_top/logs/ir.log

build/sor_top/clock.inputs: build/sor_top/place.odb $(TOP_SLICE_VIEWS) $(FLOW_LIB) \
  flow/sor_top/setup.tcl flow/sor_top/clock.tcl constraints/sor_top.func.sdc FORCE
	$(fingerprint)

build/sor_top/clock.odb: build/sor_top/clock.inputs
	$(call run_stage,sor_top,clock,$(OPENROAD_RUN) flow/sor_top/clock.tcl)

top-clock: build/sor_top/clock.odb

build/sor_top/route.inputs: build/sor_top/clock.odb $(TOP_SLICE_VIEWS) $(FLOW_LIB) flow/lib/route.tcl \
  flow/sor_top/setup.tcl flow/sor_top/route.tcl constraints/sor_top.func.sdc FORCE
	$(fingerprint)

build/sor_top/route.odb: build/sor_top/route.inputs
	$(call run_stage,sor_top,route,$(OPENROAD_RUN) flow/sor_top/route.tcl)

top-route: build/sor_top/route.odb

# Last repairs on the routed top against extracted parasitics, then the
# final database, DEF and parasitics. A second pass repairs against the
# first one's extraction: in trial T6e it took setup from -16.0 to
# -2.5 ps and hold from -7.0 to +3.1 ps (run make_signoff, section 11).
# A third takes up what the second leaves: the tenth make signoff missed
# hold by 4.6 ps after two (run make_signoff, section 12), and trial T7f
# met both only after six. A pass that finds nothing to repair only
# writes its database again.
build/sor_top/final.inputs: build/sor_top/route.odb $(TOP_SLICE_VIEWS) $(FLOW_LIB) flow/lib/route.tcl \
  flow/lib/finish.tcl flow/sor_top/setup.tcl flow/sor_top/extract.tcl flow/sor_top/eco.tcl \
  scripts/eco_sessions.sh constraints/sor_top.func.sdc FORCE
	$(fingerprint)

build/sor_top/final.odb build/sor_top/final.def build/sor_top/final.spef &: build/sor_top/final.inputs
	$(call run_stage,sor_top,extract,STAGE=route $(OPENROAD_RUN) flow/sor_top/extract.tcl)
	$(call run_stage,sor_top,eco,ECO_TO=eco1 scripts/eco_sessions.sh build/sor_top/reports/eco.access_pins \
	  $(OPENROAD_RUN) flow/sor_top/eco.tcl)
	$(call run_stage,sor_top,eco2,ECO_FROM=eco1 ECO_TO=eco2 ECO_NAME=eco2 scripts/eco_sessions.sh build/sor_top/reports/eco2.access_pins \
	  $(OPENROAD_RUN) flow/sor_top/eco.tcl)
	$(call run_stage,sor_top,eco3,ECO_FROM=eco2 ECO_NAME=eco3 scripts/eco_sessions.sh build/sor_top/reports/eco3.access_pins \
	  $(OPENROAD_RUN) flow/sor_top/eco.tcl)

top-final: build/sor_top/final.odb

# ----------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------
# The slices' layout is merged from the slice's own GDS. While the slice
# has none, the slices stay empty cells like the memories, which have no
# layout in the kit.
TOP_KIT = $(FLOW_HOME)/platforms/asap7
SLICE_GDS_FILE = $(wildcard build/sor_slice/final.gds)
TOP_GDS = $(foreach flavour,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(SLICE_GDS_FILE)
TOP_EMPTY = fakeram.*$(if $(SLICE_GDS_FILE),,|sor_slice)
TOP_STREAM_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(TOP_KIT)/lef/$(macro).lef) $(SLICE_VIEW_DIR)/sor_slice.lef

build/sor_top/final.gds: build/sor_top/final.def $(SLICE_GDS_FILE)
	@echo "== sor_top gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output build/sor_top/final.lyt --lef-files $(abspath $(TOP_STREAM_LEFS)) --reference-dir build/sor_top
	@GDS_ALLOW_EMPTY='$(TOP_EMPTY)' klayout -zz -rd design_name=sor_top \
	  -rd in_def=$(realpath build/sor_top/final.def) -rd in_files="$(TOP_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=build/sor_top/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/sor_top/logs/gds.log 2>&1 \
	  || { tail -40 build/sor_top/logs/gds.log; exit 1; }
	@grep -E "ERROR|WARN" build/sor_top/logs/gds.log | head -20 || true

top-gds: build/sor_top/final.gds

# Sign-off's feed points under the bumps, from the floorplan's grid. The
# floorplan is read as it stands, not made, since making it would route
# the slice first.
.PHONY: top-bump-sources
top-bump-sources: flow/sor_top/bump_sources.tcl
	@test -f build/sor_top/floorplan.odb || { echo "make build/sor_top/floorplan.odb first"; exit 1; }
	$(OPENROAD_RUN) flow/sor_top/bump_sources.tcl
