# ======================================================================
# flow.mk : implementation stages of sor_slice and sor_top
# ======================================================================

THREADS  ?= 4
OPENROAD ?= openroad
YOSYS    ?= yosys

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

SLICE_RTL = $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
TOP_RTL   = $(sort $(wildcard rtl/common/*.v rtl/top/*.v))

FLOW_LIB  = flow/lib/platform.tcl flow/lib/session.tcl flow/lib/scan.tcl flow/lib/ports.tcl

.PHONY: FORCE flow-ci slice-place slice-clock slice-ir top-place slice-sizes

# ----------------------------------------------------------------------
# Fingerprints
# ----------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, not their
# dates. Each stage depends on a list of input digests that is rewritten
# only when a digest differs.
# The slice's IR ECO and the top's build are two make calls at once, and
# both fingerprint the slice's stages, so each writes a file of its own
# before the rename. With one shared file, two writers once left a stage's
# fingerprint empty, and both calls rebuilt the slice from its placement.
define fingerprint
	@mkdir -p $(dir $@) $(dir $@)logs
	@new=$@.new.$$$$; \
	  sha256sum $(filter-out FORCE,$^) > $$new && echo "settings $(SETTINGS)" >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Runs a stage with its log; the log's tail is shown when it fails.
define run_stage
	@echo "== $(1) $(2)"
	@$(3) > build/$(1)/logs/$(2).log 2>&1 || (tail -40 build/$(1)/logs/$(2).log; exit 1)
endef

# ----------------------------------------------------------------------
# Stages of each level
# ----------------------------------------------------------------------
include flow/sor_slice/stages.mk
include flow/sor_top/stages.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
# The slice through global placement, then its constraints, macros and
# supplies.
flow-ci: build/sor_slice/gplace.odb flow/lib/checks.tcl flow/lib/integration.tcl
	$(call run_stage,sor_slice,integration,BLOCK=sor_slice STAGE=gplace \
	  $(OPENROAD_RUN) flow/lib/integration.tcl)
	@tail -1 build/sor_slice/logs/integration.log
