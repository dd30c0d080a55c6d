# ======================================================================
# eco.mk : IR hot-spot ECO on the routed databases
# ======================================================================

SLICE_ECO = build/sor_slice_eco
TOP_ECO   = build/sor_top_eco

# The top's ECO takes the slice's ECO views and GDS. TOP_ECO_SLICE=build/sor_slice
# keeps the signed-off slice.
TOP_ECO_SLICE ?= $(SLICE_ECO)

# A hot region takes every 1 um tile whose drop lies within 30% of its
# rail's worst on the flow's own map, 35% at the top. The top's map is
# vectorless, and at 30% it missed the clock buffers where the top's
# sign-off trial read its worst VDD drop (68% of the map's worst there).
SLICE_HOT_FRACTION ?= 0.7
TOP_HOT_FRACTION   ?= 0.65

ECO_SCRIPTS = eco/ir_eco.tcl eco/ir_fix.tcl $(FLOW_LIB) flow/lib/route.tcl flow/lib/finish.tcl
HOT_SPOTS   = $(PYTHON) eco/hot_spots.py --supply 0.63

.PHONY: eco eco-slice eco-top eco-signoff eco-flat-ir eco-pictures eco-pictures-slice eco-pictures-top

eco: eco-slice eco-top

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------
# The slice's stage scripts name build/sor_slice. They run unchanged from
# a folder of the ECO whose build/sor_slice is the ECO's own, and the drop
# map from one whose place.odb is the database to judge.
define slice_folder
	@rm -rf $(1) && mkdir -p $(1)/build
	@ln -s $(CURDIR)/flow $(1)/flow
	@ln -s $(CURDIR)/constraints $(1)/constraints
endef

$(SLICE_ECO)/start.odb: build/sor_slice/final.odb
	@mkdir -p $(SLICE_ECO)/logs $(SLICE_ECO)/maps
	cp $< $@

$(SLICE_ECO)/run/.folder: $(SLICE_ECO)/start.odb
	$(call slice_folder,$(SLICE_ECO)/run)
	@ln -s $(abspath $(SLICE_ECO)) $(SLICE_ECO)/run/build/sor_slice
	@touch $@

$(SLICE_ECO)/maps/%.VDD.csv $(SLICE_ECO)/maps/%.VSS.csv: $(SLICE_ECO)/%.odb flow/sor_slice/ir.tcl $(FLOW_LIB)
	$(call slice_folder,$(SLICE_ECO)/ir_$*)
	@mkdir -p $(SLICE_ECO)/ir_$*/build/sor_slice/reports
	@ln -s $(abspath $<) $(SLICE_ECO)/ir_$*/build/sor_slice/place.odb
	@echo "== sor_slice_eco ir_$*"
	@cd $(SLICE_ECO)/ir_$* && $(OPENROAD_RUN) flow/sor_slice/ir.tcl > ../logs/ir_$*.log 2>&1 \
	  || { tail -40 $(CURDIR)/$(SLICE_ECO)/logs/ir_$*.log; exit 1; }
	@for net in VDD VSS; do cp $(SLICE_ECO)/ir_$*/build/sor_slice/reports/ir_place.$$net.csv $(SLICE_ECO)/maps/$*.$$net.csv; done
	@grep -E "^Net|Percentage" $(SLICE_ECO)/logs/ir_$*.log

$(SLICE_ECO)/regions.txt: $(SLICE_ECO)/maps/start.VDD.csv $(SLICE_ECO)/maps/start.VSS.csv eco/hot_spots.py
	$(HOT_SPOTS) --fraction $(SLICE_HOT_FRACTION) $(SLICE_ECO)/maps/start.VDD.csv --net VDD > $@
	$(HOT_SPOTS) --fraction $(SLICE_HOT_FRACTION) $(SLICE_ECO)/maps/start.VSS.csv --net VSS --ground >> $@

# The slice's M5 straps stand 2.7 um apart, so a new one is sought within
# half of that of the worst point. A stack may displace up to five signal
# nets from M3 and M4.
$(SLICE_ECO)/route.odb: $(SLICE_ECO)/start.odb $(SLICE_ECO)/regions.txt $(ECO_SCRIPTS) flow/sor_slice/setup.tcl
	@echo "== sor_slice_eco ir_eco"
	@DESIGN=sor_slice ECO_DIR=$(SLICE_ECO) STRAP_SEARCH=1.35 RIP_LIMIT=5 \
	  $(OPENROAD_RUN) eco/ir_eco.tcl > $(SLICE_ECO)/logs/ir_eco.log 2>&1 \
	  || { tail -40 $(SLICE_ECO)/logs/ir_eco.log; exit 1; }
	@grep "^ir_eco:" $(SLICE_ECO)/logs/ir_eco.log

$(SLICE_ECO)/route.spef: $(SLICE_ECO)/route.odb $(SLICE_ECO)/run/.folder flow/sor_slice/extract.tcl
	@echo "== sor_slice_eco extract"
	@cd $(SLICE_ECO)/run && STAGE=route $(OPENROAD_RUN) flow/sor_slice/extract.tcl > ../logs/extract.log 2>&1 \
	  || { tail -40 $(CURDIR)/$(SLICE_ECO)/logs/extract.log; exit 1; }

# Timing repair by the slice's own last step: sizing and buffering, with
# unchanged cells locked, then its route among the finished wires.
$(SLICE_ECO)/final.odb $(SLICE_ECO)/final.def $(SLICE_ECO)/final.spef $(SLICE_ECO)/final.v &: \
  $(SLICE_ECO)/route.spef flow/sor_slice/eco.tcl constraints/sor_slice.func.sdc
	@echo "== sor_slice_eco eco"
	@cd $(SLICE_ECO)/run && $(OPENROAD_RUN) flow/sor_slice/eco.tcl > ../logs/eco.log 2>&1 \
	  || { tail -40 $(CURDIR)/$(SLICE_ECO)/logs/eco.log; exit 1; }
	@grep -E "^eco:" $(SLICE_ECO)/logs/eco.log

$(SLICE_ECO)/final.gds: $(SLICE_ECO)/final.def
	@echo "== sor_slice_eco gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(SLICE_ECO)/final.lyt --lef-files $(SLICE_STREAM_LEFS) --reference-dir $(SLICE_ECO)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sor_slice \
	  -rd in_def=$(realpath $(SLICE_ECO))/final.def -rd in_files="$(SLICE_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(SLICE_ECO)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_ECO)/logs/gds.log 2>&1 \
	  || { tail -40 $(SLICE_ECO)/logs/gds.log; exit 1; }
	@grep -E "ERROR|WARN" $(SLICE_ECO)/logs/gds.log | head -20 || true

# The top holds the slice's abstract in its own database, so the ECO must
# leave it as it was. Comment lines carry the date.
SLICE_ECO_VIEWS = $(foreach corner,SS TT FF,$(SLICE_ECO)/views/sor_slice_$(corner).lib)

$(SLICE_ECO_VIEWS) $(SLICE_ECO)/views/sor_slice.lef &: $(SLICE_ECO)/final.odb $(SLICE_ECO)/final.spef \
  flow/sor_slice/views.tcl
	@for corner in SS TT FF; do \
	  echo "== sor_slice_eco views_$$corner"; \
	  (cd $(SLICE_ECO)/run && CORNER=$$corner $(OPENROAD_RUN) flow/sor_slice/views.tcl) \
	    > $(SLICE_ECO)/logs/views_$$corner.log 2>&1 \
	    || { tail -40 $(SLICE_ECO)/logs/views_$$corner.log; exit 1; }; \
	done
	@diff <(grep -v '^#' build/sor_slice/views/sor_slice.lef) <(grep -v '^#' $(SLICE_ECO)/views/sor_slice.lef) > /dev/null \
	  || { echo "the slice's abstract changed in its ECO"; exit 1; }

eco-slice: $(SLICE_ECO)/final.gds $(SLICE_ECO_VIEWS) $(SLICE_ECO)/maps/final.VDD.csv

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------
TOP_ECO_VIEWS = $(TOP_ECO_SLICE)/views
TOP_ECO_RUN   = TOP_BUILD_DIR=$(TOP_ECO) SLICE_VIEW_DIR=$(TOP_ECO_VIEWS) $(OPENROAD_RUN)
TOP_ECO_SLICE_INPUTS = $(foreach corner,SS TT FF,$(TOP_ECO_VIEWS)/sor_slice_$(corner).lib) \
  $(TOP_ECO_VIEWS)/sor_slice.lef

$(TOP_ECO)/start.odb: build/sor_top/final.odb
	@mkdir -p $(TOP_ECO)/logs $(TOP_ECO)/maps
	cp $< $@

# The top's drop map draws each slice at a fixed power, so it does not
# wait for the slice's views, and it puts each macro's power on one node,
# which is left out of the hot regions.
$(TOP_ECO)/maps/%.VDD.csv $(TOP_ECO)/maps/%.VSS.csv: $(TOP_ECO)/%.odb \
  flow/sor_top/ir.tcl flow/sor_top/setup.tcl $(FLOW_LIB)
	@echo "== sor_top_eco ir_$*"
	@STAGE=$* $(TOP_ECO_RUN) flow/sor_top/ir.tcl > $(TOP_ECO)/logs/ir_$*.log 2>&1 \
	  || { tail -40 $(TOP_ECO)/logs/ir_$*.log; exit 1; }
	@for net in VDD VSS; do cp $(TOP_ECO)/reports/ir_$*.$$net.csv $(TOP_ECO)/maps/$*.$$net.csv; done
	@grep -E "^Net|Percentage" $(TOP_ECO)/logs/ir_$*.log

TOP_MACRO_NODES = --skip 'u_slice*' --skip '*.u_ram'

$(TOP_ECO)/regions.txt: $(TOP_ECO)/maps/start.VDD.csv $(TOP_ECO)/maps/start.VSS.csv eco/hot_spots.py
	$(HOT_SPOTS) --fraction $(TOP_HOT_FRACTION) $(TOP_ECO)/maps/start.VDD.csv --net VDD $(TOP_MACRO_NODES) > $@
	$(HOT_SPOTS) --fraction $(TOP_HOT_FRACTION) $(TOP_ECO)/maps/start.VSS.csv --net VSS --ground $(TOP_MACRO_NODES) >> $@

# The top's M5 straps stand 5.4 um apart. Its stacks take free tracks
# only: with five nets displaced for a stack, the spine's route among the
# finished wires kept 120 violations (53 nets) from its sixth iteration on,
# where such straps and moved buffers met.
$(TOP_ECO)/route.odb: $(TOP_ECO)/start.odb $(TOP_ECO)/regions.txt $(ECO_SCRIPTS) flow/sor_top/setup.tcl \
  scripts/eco_sessions.sh
	@echo "== sor_top_eco ir_eco"
	@mkdir -p $(TOP_ECO)/reports
	@DESIGN=sor_top ECO_DIR=$(TOP_ECO) STRAP_SEARCH=2.7 RIP_LIMIT=0 \
	  scripts/eco_sessions.sh $(TOP_ECO)/reports/ir_eco.access_pins env \
	  $(TOP_ECO_RUN) eco/ir_eco.tcl > $(TOP_ECO)/logs/ir_eco.log 2>&1 \
	  || { tail -40 $(TOP_ECO)/logs/ir_eco.log; exit 1; }
	@grep "^ir_eco:" $(TOP_ECO)/logs/ir_eco.log

$(TOP_ECO)/route.spef: $(TOP_ECO)/route.odb $(TOP_ECO_SLICE_INPUTS) flow/sor_top/extract.tcl
	@echo "== sor_top_eco extract"
	@STAGE=route $(TOP_ECO_RUN) flow/sor_top/extract.tcl > $(TOP_ECO)/logs/extract.log 2>&1 \
	  || { tail -40 $(TOP_ECO)/logs/extract.log; exit 1; }

# Timing repair in two passes, as the top's own last stage: on trial T7's
# IR ECO one pass left hold at -5.2 ps, on a write data path of refill
# buffer B that its re-route had taken 26 ps faster (run make_signoff,
# section 12).
$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.spef $(TOP_ECO)/final.v &: \
  $(TOP_ECO)/route.spef flow/sor_top/eco.tcl constraints/sor_top.func.sdc scripts/eco_sessions.sh
	@echo "== sor_top_eco eco"
	@ECO_TO=eco1 scripts/eco_sessions.sh $(TOP_ECO)/reports/eco.access_pins env \
	  $(TOP_ECO_RUN) flow/sor_top/eco.tcl > $(TOP_ECO)/logs/eco.log 2>&1 \
	  || { tail -40 $(TOP_ECO)/logs/eco.log; exit 1; }
	@grep -E "^eco:" $(TOP_ECO)/logs/eco.log
	@echo "== sor_top_eco eco2"
	@ECO_FROM=eco1 ECO_NAME=eco2 scripts/eco_sessions.sh $(TOP_ECO)/reports/eco2.access_pins env \
	  $(TOP_ECO_RUN) flow/sor_top/eco.tcl > $(TOP_ECO)/logs/eco2.log 2>&1 \
	  || { tail -40 $(TOP_ECO)/logs/eco2.log; exit 1; }
	@grep -E "^eco:" $(TOP_ECO)/logs/eco2.log

TOP_ECO_GDS = $(foreach flavour,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(TOP_ECO_SLICE)/final.gds
TOP_ECO_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(TOP_KIT)/lef/$(macro).lef) $(TOP_ECO_VIEWS)/sor_slice.lef

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(TOP_ECO_SLICE)/final.gds
	@echo "== sor_top_eco gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(TOP_ECO)/final.lyt --lef-files $(abspath $(TOP_ECO_LEFS)) --reference-dir $(TOP_ECO)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sor_top \
	  -rd in_def=$(realpath $(TOP_ECO))/final.def -rd in_files="$(TOP_ECO_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(TOP_ECO)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_ECO)/logs/gds.log 2>&1 \
	  || { tail -40 $(TOP_ECO)/logs/gds.log; exit 1; }
	@grep -E "ERROR|WARN" $(TOP_ECO)/logs/gds.log | head -20 || true

eco-top: $(TOP_ECO)/final.gds $(TOP_ECO)/maps/final.VDD.csv

# ----------------------------------------------------------------------
# Sign-off and reports
# ----------------------------------------------------------------------
eco-signoff:
	signoff run signoff/sor_slice_eco.toml -j $(THREADS) --out build/signoff/sor_slice_eco
	signoff run signoff/sor_top_eco.toml -j $(THREADS) --out build/signoff/sor_top_eco

# Both levels' worst drop at 1.25 times the workload's power, from the
# sign-off runs of the ECO databases
FLAT_SLICE_IR ?= build/signoff/sor_slice_eco/ir
FLAT_TOP_IR   ?= build/signoff/sor_top_eco/ir

eco-flat-ir:
	$(PYTHON) eco/flat_ir.py --slice $(FLAT_SLICE_IR) --top $(FLAT_TOP_IR)

# Sign-off's drop maps before and after the ECO, side by side. The
# before maps come from each level's own sign-off run.
ECO_BEFORE_SLICE ?= build/signoff/sor_slice/ir
ECO_BEFORE_TOP   ?= build/signoff/sor_top/ir

eco-pictures: eco-pictures-slice eco-pictures-top

eco-pictures-slice:
	$(PYTHON) scripts/ir_png.py $(ECO_BEFORE_SLICE)/VDD.voltage.csv runs/ir_eco_slice_vdd.png --supply 0.63 \
	  --after build/signoff/sor_slice_eco/ir/VDD.voltage.csv
	$(PYTHON) scripts/ir_png.py $(ECO_BEFORE_SLICE)/VSS.voltage.csv runs/ir_eco_slice_vss.png --supply 0.63 --ground \
	  --after build/signoff/sor_slice_eco/ir/VSS.voltage.csv

eco-pictures-top:
	$(PYTHON) scripts/ir_png.py $(ECO_BEFORE_TOP)/VDD.voltage.csv runs/ir_eco_top_vdd.png --supply 0.63 \
	  --after build/signoff/sor_top_eco/ir/VDD.voltage.csv
	$(PYTHON) scripts/ir_png.py $(ECO_BEFORE_TOP)/VSS.voltage.csv runs/ir_eco_top_vss.png --supply 0.63 --ground \
	  --after build/signoff/sor_top_eco/ir/VSS.voltage.csv
