# ======================================================================
# handoff.mk : hand-off views of both levels from their routed databases
# ======================================================================

HANDOFF_STEMS = func_SS func_TT func_FF shift_SS shift_TT shift_FF
HANDOFF_RUN   = LIBERTY_DIR=$(CHECK_DIR)/liberty $(OPENROAD_RUN)

.PHONY: handoff handoff-sor_slice handoff-sor_top

# Stem func_SS: mode and corner
stem_mode   = $(word 1,$(subst _, ,$(1)))
stem_corner = $(word 2,$(subst _, ,$(1)))

# Runs a hand-off session with its log; the log's tail is shown when it
# fails. level, session name, command
define handoff_session
	@echo "== handoff $(1) $(2)"
	@mkdir -p build/handoff/$(1)/logs
	@LEVEL=$(1) $(3) > build/handoff/$(1)/logs/$(2).log 2>&1 \
	  || (tail -40 build/handoff/$(1)/logs/$(2).log; exit 1)
endef

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------
SLICE_HANDOFF = build/handoff/sor_slice

$(SLICE_HANDOFF)/sor_slice.gds: build/sor_slice/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(SLICE_HANDOFF)/sor_slice.v $(SLICE_HANDOFF)/sor_slice.pg.v $(SLICE_HANDOFF)/sor_slice.lef \
  $(foreach corner,SS TT FF,$(SLICE_HANDOFF)/spef/$(corner).spef) &: \
  build/sor_slice/final.odb flow/handoff/setup.tcl flow/handoff/export.tcl flow/lib/abstract.tcl
	$(call handoff_session,sor_slice,export,$(HANDOFF_RUN) flow/handoff/export.tcl)

SLICE_HANDOFF_INPUTS = build/sor_slice/final.odb $(SLICE_HANDOFF)/spef/SS.spef $(SEQ_LIBS) \
  flow/handoff/setup.tcl constraints/sor_slice.func.sdc constraints/sor_slice.shift.sdc

$(SLICE_HANDOFF)/liberty/sor_slice_%.lib: $(SLICE_HANDOFF_INPUTS) flow/handoff/liberty.tcl
	$(call handoff_session,sor_slice,liberty_$*,MODE=$(call stem_mode,$*) \
	  CORNER=$(call stem_corner,$*) $(HANDOFF_RUN) flow/handoff/liberty.tcl)

# The slow corner's session also writes the mode's SDC.
$(SLICE_HANDOFF)/reports/%.summary.rpt $(SLICE_HANDOFF)/reports/%.setup.rpt \
  $(SLICE_HANDOFF)/reports/%.hold.rpt $(SLICE_HANDOFF)/reports/%.clock.rpt: \
  $(SLICE_HANDOFF_INPUTS) flow/handoff/timing.tcl
	$(call handoff_session,sor_slice,timing_$*,MODE=$(call stem_mode,$*) \
	  CORNER=$(call stem_corner,$*) $(HANDOFF_RUN) flow/handoff/timing.tcl)

$(SLICE_HANDOFF)/sdc/sor_slice.%.sdc: $(SLICE_HANDOFF)/reports/%_SS.summary.rpt
	@test -f $@

$(SLICE_HANDOFF)/ir/VDD.csv $(SLICE_HANDOFF)/ir/VSS.csv &: build/sor_slice/final.odb flow/sor_slice/ir.tcl
	$(call handoff_session,sor_slice,ir,STAGE=final $(OPENROAD_RUN) flow/sor_slice/ir.tcl)
	@mkdir -p $(SLICE_HANDOFF)/ir
	cp build/sor_slice/reports/ir_final.power.rpt $(SLICE_HANDOFF)/ir/power.rpt
	for net in VDD VSS; do cp build/sor_slice/reports/ir_final.$$net.csv $(SLICE_HANDOFF)/ir/$$net.csv; done

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------
# The top's models and reports take the slices from the slice's
# hand-off views of the same mode and corner.
TOP_HANDOFF = build/handoff/sor_top

$(TOP_HANDOFF)/sor_top.gds: build/sor_top/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_HANDOFF)/sor_top.v $(TOP_HANDOFF)/sor_top.pg.v $(TOP_HANDOFF)/sor_top.lef \
  $(foreach corner,SS TT FF,$(TOP_HANDOFF)/spef/$(corner).spef) &: \
  build/sor_top/final.odb flow/handoff/setup.tcl flow/handoff/export.tcl flow/lib/abstract.tcl
	$(call handoff_session,sor_top,export,$(HANDOFF_RUN) flow/handoff/export.tcl)

TOP_HANDOFF_INPUTS = build/sor_top/final.odb $(TOP_HANDOFF)/spef/SS.spef $(SEQ_LIBS) \
  flow/handoff/setup.tcl constraints/sor_top.func.sdc constraints/sor_top.shift.sdc

$(TOP_HANDOFF)/liberty/sor_top_%.lib: $(SLICE_HANDOFF)/liberty/sor_slice_%.lib $(TOP_HANDOFF_INPUTS) \
  flow/handoff/liberty.tcl
	$(call handoff_session,sor_top,liberty_$*,MODE=$(call stem_mode,$*) \
	  CORNER=$(call stem_corner,$*) $(HANDOFF_RUN) flow/handoff/liberty.tcl)

$(TOP_HANDOFF)/reports/%.summary.rpt $(TOP_HANDOFF)/reports/%.setup.rpt \
  $(TOP_HANDOFF)/reports/%.hold.rpt $(TOP_HANDOFF)/reports/%.clock.rpt: \
  $(SLICE_HANDOFF)/liberty/sor_slice_%.lib $(TOP_HANDOFF_INPUTS) flow/handoff/timing.tcl
	$(call handoff_session,sor_top,timing_$*,MODE=$(call stem_mode,$*) \
	  CORNER=$(call stem_corner,$*) $(HANDOFF_RUN) flow/handoff/timing.tcl)

$(TOP_HANDOFF)/sdc/sor_top.%.sdc: $(TOP_HANDOFF)/reports/%_SS.summary.rpt
	@test -f $@

# The drop is fed from the bumps, with the slices at their placed power
# and on the flow's views.
$(TOP_HANDOFF)/ir/VDD.csv $(TOP_HANDOFF)/ir/VSS.csv &: build/sor_top/final.odb $(TOP_SLICE_VIEWS) \
  flow/sor_top/ir.tcl
	$(call handoff_session,sor_top,ir,STAGE=final $(OPENROAD_RUN) flow/sor_top/ir.tcl)
	@mkdir -p $(TOP_HANDOFF)/ir
	cp build/sor_top/reports/ir_final.power.rpt $(TOP_HANDOFF)/ir/power.rpt
	for net in VDD VSS; do cp build/sor_top/reports/ir_final.$$net.csv $(TOP_HANDOFF)/ir/$$net.csv; done

# ----------------------------------------------------------------------
# Either level
# ----------------------------------------------------------------------
build/handoff/%/ir/VDD.png: build/handoff/%/ir/VDD.csv scripts/ir_png.py
	$(PYTHON) scripts/ir_png.py $< $@ --supply 0.63

build/handoff/%/ir/VSS.png: build/handoff/%/ir/VSS.csv scripts/ir_png.py
	$(PYTHON) scripts/ir_png.py $< $@ --supply 0.63 --ground

build/handoff/%/reports/summary.rpt: $(foreach stem,$(HANDOFF_STEMS),build/handoff/%/reports/$(stem).summary.rpt)
	cat $^ > $@

handoff_views = $(addprefix build/handoff/$(1)/,$(1).gds $(1).v $(1).pg.v $(1).lef \
  $(foreach corner,SS TT FF,spef/$(corner).spef) $(foreach stem,$(HANDOFF_STEMS),liberty/$(1)_$(stem).lib) \
  sdc/$(1).func.sdc sdc/$(1).shift.sdc ir/VDD.png ir/VSS.png reports/summary.rpt \
  $(foreach stem,$(HANDOFF_STEMS),$(foreach report,summary setup hold clock,reports/$(stem).$(report).rpt)))

handoff-sor_slice: $(call handoff_views,sor_slice)

handoff-sor_top: $(call handoff_views,sor_top)

# Both levels, then the checks that their views agree
handoff: handoff-sor_slice handoff-sor_top
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-views
