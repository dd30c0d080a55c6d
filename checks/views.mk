# ======================================================================
# views.mk : hand-off views against the routed databases
# ======================================================================

VIEW_CHECK_DIR = $(CHECK_DIR)/views
SLICE_HANDOFF_DIR ?= build/handoff/sor_slice
TOP_HANDOFF_DIR   ?= build/handoff/sor_top
KLAYOUT_TECH      = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# slice timing views folder
view_inputs = SLICE_NETLIST=$(SLICE_HANDOFF_DIR)/sor_slice.v TOP_NETLIST=$(TOP_HANDOFF_DIR)/sor_top.v \
  SLICE_SPEF_DIR=$(SLICE_HANDOFF_DIR)/spef TOP_SPEF_DIR=$(TOP_HANDOFF_DIR)/spef PARASITICS=spef \
  SLICE_VIEW_DIR=$(1) SLICE_REPORT_DIR=$(SLICE_HANDOFF_DIR)/reports LIBERTY_DIR=$(CHECK_DIR)/liberty \
  THREADS=$(CHECK_THREADS)

.PHONY: check-views check-view-timing check-view-pins check-views-bad-inputs

# Both checks run, and the target fails if one of them does.
check-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k check-view-timing check-view-pins

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check-view-timing: $(SEQ_LIBS)
	$(call view_inputs,$(SLICE_HANDOFF_DIR)/liberty) REPORT_DIR=$(VIEW_CHECK_DIR)/timing \
	  tclsh checks/view_timing.tcl

# The slice's abstract, which the top is built on, and the top's own
check-view-pins:
	status=0; \
	for level in $(SLICE_HANDOFF_DIR)/sor_slice $(TOP_HANDOFF_DIR)/sor_top; do \
	  $(PYTHON_EXE) checks/abstract_pins.py --lef $$level.lef --gds $$level.gds \
	    --tech $(KLAYOUT_TECH) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Bad inputs, each of which must fail its check
# ----------------------------------------------------------------------
# Made from the hand-off views as they stand, so that no flow stage is
# made again: the slow view standing in for the fast one (as when the
# fast view is written with the slow corner loaded too), and the slice's
# GDS with one pin shape left out, one moved and two labels swapped.
VIEW_BAD_DIR = $(VIEW_CHECK_DIR)/bad

check-views-bad-inputs: checks/bad_abstract.py $(SEQ_LIBS)
	mkdir -p $(VIEW_BAD_DIR)/liberty
	cp $(SLICE_HANDOFF_DIR)/liberty/sor_slice_func_SS.lib $(VIEW_BAD_DIR)/liberty/sor_slice_func_FF.lib
	for fault in missing moved label; do \
	  $(PYTHON_EXE) checks/bad_abstract.py --gds $(SLICE_HANDOFF_DIR)/sor_slice.gds --fault $$fault \
	    --out $(VIEW_BAD_DIR)/$$fault.gds || exit 1; \
	done
	$(call expect_failure,$(VIEW_BAD_DIR)/timing.log,$(call view_inputs,$(VIEW_BAD_DIR)/liberty) \
	  VIEW_MODES=func VIEW_CORNERS=FF REPORT_DIR=$(VIEW_BAD_DIR)/timing tclsh checks/view_timing.tcl,^func +FF .* FAIL)
	$(call expect_failure,$(VIEW_BAD_DIR)/missing.log,$(PYTHON_EXE) checks/abstract_pins.py \
	  --lef $(SLICE_HANDOFF_DIR)/sor_slice.lef --gds $(VIEW_BAD_DIR)/missing.gds --tech $(KLAYOUT_TECH),^missing or moved: pin)
	$(call expect_failure,$(VIEW_BAD_DIR)/moved.log,$(PYTHON_EXE) checks/abstract_pins.py \
	  --lef $(SLICE_HANDOFF_DIR)/sor_slice.lef --gds $(VIEW_BAD_DIR)/moved.gds --tech $(KLAYOUT_TECH),^missing or moved: pin)
	$(call expect_failure,$(VIEW_BAD_DIR)/label.log,$(PYTHON_EXE) checks/abstract_pins.py \
	  --lef $(SLICE_HANDOFF_DIR)/sor_slice.lef --gds $(VIEW_BAD_DIR)/label.gds --tech $(KLAYOUT_TECH),^mislabelled: pin)
