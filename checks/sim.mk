# ======================================================================
# sim.mk : scan, reset and BIST simulations of RTL and netlists
# ======================================================================

PYTHON  ?= python3
YOSYS   ?= yosys
SIM_DIR ?= build/checks_sim

# The newest netlist of a level, from sign-off or from the flow. Stages
# of an earlier run stay in build/, so the date decides.
netlist_of = $(shell ls -t build/signoff/$(1)/layout/final.v build/$(1)/final.v build/$(1)/route.v \
                           build/$(1)/clock.v build/$(1)/place.v 2>/dev/null | head -1)

SLICE_NETLIST ?= $(call netlist_of,sor_slice)
TOP_NETLIST   ?= $(call netlist_of,sor_top)

need_netlists = @test -n "$(SLICE_NETLIST)" -a -n "$(TOP_NETLIST)" || (echo "error: no netlist of sor_slice or sor_top"; echo FAIL; exit 1)

.PHONY: own-sim-checks check-scan-shift check-reset-x check-reset-x-rtl check-reset-x-netlist \
        check-bist-final check-bist-rtl cell-models bad-scan-link bad-scan-inverter bad-scan-enable \
        bad-scan-unknown bad-reset-rtl bad-bist-restart bad-bist-order bad-bist-write

own-sim-checks: check-scan-shift check-reset-x check-bist-final

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
KIT_LIB    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS  = $(foreach vt,LVT RVT SLVT, \
               $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_MODEL = $(SIM_DIR)/cells.v
GATE_MODEL = $(SIM_DIR)/clock_gates.v
MACRO_MODELS = $(sort $(wildcard tb/models/*.v))
SIM_MODELS = $(CELL_MODEL) $(GATE_MODEL) checks/sim/icg_model.v $(MACRO_MODELS)

# The ICG cells have no function in Liberty and are skipped here.
$(CELL_MODEL): $(CELL_LIBS)
	@mkdir -p $(dir $@)
	$(YOSYS) -q -l $(SIM_DIR)/cells.log \
	  -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(GATE_MODEL): $(filter %SEQ_LVT_SS_nldm_220123.lib %SEQ_RVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(CELL_LIBS))
	@mkdir -p $(dir $@)
	grep -ho 'cell *(ICG[A-Za-z0-9_]*)' $^ | sed 's/cell *(\(.*\))/\1/' | sort -u | \
	  sed 's/.*/module & (input CLK, input ENA, input SE, output GCLK);\n  sor_icg_model gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule/' > $@

cell-models: $(CELL_MODEL) $(GATE_MODEL)

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------
SCAN_HOLDS = --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold reg_rst_n=1
SCAN_SHIFT = $(PYTHON) checks/sim/scan_shift.py --netlist $(TOP_NETLIST) --block $(SLICE_NETLIST) \
               --models $(SIM_MODELS) --config signoff/sor_top.toml $(SCAN_HOLDS)

# Verilator runs the shift in seconds once built but has no unknown
# value, so Icarus repeats it in four states to catch X on scan_out.
check-scan-shift: $(CELL_MODEL) $(GATE_MODEL)
	$(need_netlists)
	$(SCAN_SHIFT) --simulator verilator --work $(SIM_DIR)/scan_verilator
	$(SCAN_SHIFT) --simulator icarus --work $(SIM_DIR)/scan_icarus

# ----------------------------------------------------------------------
# Outputs after reset
# ----------------------------------------------------------------------
SIM_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: $(GATE_MODEL)
	$(PYTHON) checks/sim/reset_x.py --sources $(SIM_RTL) $(GATE_MODEL) checks/sim/icg_model.v $(MACRO_MODELS) \
	  --work $(SIM_DIR)/reset_rtl

check-reset-x-netlist: $(CELL_MODEL) $(GATE_MODEL)
	$(need_netlists)
	$(PYTHON) checks/sim/reset_x.py --netlists $(SLICE_NETLIST) $(TOP_NETLIST) --models $(SIM_MODELS) \
	  --work $(SIM_DIR)/reset_netlist

# ----------------------------------------------------------------------
# BIST march at every macro
# ----------------------------------------------------------------------
BIST_PLUSARGS = +test=bist +seed=10 +period_ns=0.943
BIST_FAULT    = tests/faults/bank_stuck_bit.patch
BIST_MACROS   = 20
BIST_CHECK    = $(PYTHON) checks/sim/bist_final.py --bench tb/sor_tb.sv --plusargs "$(BIST_PLUSARGS)" \
                  --macros $(BIST_MACROS)
BIST_NETLISTS = --netlist $(TOP_NETLIST) --block $(SLICE_NETLIST) --models $(SIM_MODELS)
BIST_RTL      = --sources $(SIM_RTL) --models $(GATE_MODEL) checks/sim/icg_model.v $(MACRO_MODELS)

# The stuck bit must turn the BIST register to fail on the banks alone,
# with every macro still marched.
check-bist-final: $(CELL_MODEL) $(GATE_MODEL)
	$(need_netlists)
	$(BIST_CHECK) $(BIST_NETLISTS) --work $(SIM_DIR)/bist_final
	$(BIST_CHECK) $(BIST_NETLISTS) --fault $(BIST_FAULT) --work $(SIM_DIR)/bist_final_fault

check-bist-rtl: $(GATE_MODEL)
	$(BIST_CHECK) $(BIST_RTL) --work $(SIM_DIR)/bist_rtl
	$(BIST_CHECK) $(BIST_RTL) --fault $(BIST_FAULT) --work $(SIM_DIR)/bist_rtl_fault

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------
# Each of these must end in FAIL. The scan faults sit in stage 100 of the
# slice's chain 3, so that every slice copy carries them. An unknown scan
# enable shows only in four states.
SIM_BAD_DIR = $(SIM_DIR)/bad

bad-scan-link bad-scan-inverter bad-scan-enable bad-scan-unknown: bad-scan-%: $(CELL_MODEL) $(GATE_MODEL)
	$(need_netlists)
	$(PYTHON) checks/sim/bad_netlist.py --netlist $(SLICE_NETLIST) --models $(SIM_MODELS) \
	  --fault $* --output $(SIM_BAD_DIR)/sor_slice_$*.v
	$(PYTHON) checks/sim/scan_shift.py --netlist $(TOP_NETLIST) --block $(SIM_BAD_DIR)/sor_slice_$*.v \
	  --models $(SIM_MODELS) --config signoff/sor_top.toml $(SCAN_HOLDS) \
	  --simulator $(if $(filter unknown,$*),icarus,verilator) --work $(SIM_BAD_DIR)/scan_$*

# The register port's error flag loses its reset.
bad-reset-rtl: $(GATE_MODEL)
	rm -rf $(SIM_BAD_DIR)/rtl
	mkdir -p $(SIM_BAD_DIR)/rtl
	cp --parents $(SIM_RTL) $(SIM_BAD_DIR)/rtl
	sed -i "0,/^      error <= 1'b0;/{/^      error <= 1'b0;/d}" $(SIM_BAD_DIR)/rtl/rtl/top/sor_reg_front.v
	! diff -q rtl/top/sor_reg_front.v $(SIM_BAD_DIR)/rtl/rtl/top/sor_reg_front.v > /dev/null
	$(PYTHON) checks/sim/reset_x.py --sources $(addprefix $(SIM_BAD_DIR)/rtl/,$(SIM_RTL)) $(GATE_MODEL) \
	  checks/sim/icg_model.v $(MACRO_MODELS) --work $(SIM_BAD_DIR)/reset_rtl

# The top's march counter keeps its end flag from the previous run, so
# every later run ends at once with the top's macros untouched while the
# BIST register still reads pass.
bad-bist-restart: $(GATE_MODEL)
	rm -rf $(SIM_BAD_DIR)/bist_rtl
	mkdir -p $(SIM_BAD_DIR)/bist_rtl
	cp --parents $(SIM_RTL) $(SIM_BAD_DIR)/bist_rtl
	sed -i "s/^    if (clear | start_reg) begin$$/    if (clear) begin/" $(SIM_BAD_DIR)/bist_rtl/rtl/top/sor_top_bist.v
	! diff -q rtl/top/sor_top_bist.v $(SIM_BAD_DIR)/bist_rtl/rtl/top/sor_top_bist.v > /dev/null
	$(BIST_CHECK) --sources $(addprefix $(SIM_BAD_DIR)/bist_rtl/,$(SIM_RTL)) \
	  --models $(GATE_MODEL) checks/sim/icg_model.v $(MACRO_MODELS) --work $(SIM_BAD_DIR)/bist_restart

# The slices march elements 3 and 4 upwards like the others. BIST still
# passes, and only the address order shows it.
bad-bist-order: $(GATE_MODEL)
	rm -rf $(SIM_BAD_DIR)/bist_order_rtl
	mkdir -p $(SIM_BAD_DIR)/bist_order_rtl
	cp --parents $(SIM_RTL) $(SIM_BAD_DIR)/bist_order_rtl
	sed -i "s/^  assign \(next_\)\{0,1\}down = .*;$$/  assign \1down = 1'b0;/" $(SIM_BAD_DIR)/bist_order_rtl/rtl/slice/sor_slice_bist.v
	! diff -q rtl/slice/sor_slice_bist.v $(SIM_BAD_DIR)/bist_order_rtl/rtl/slice/sor_slice_bist.v > /dev/null
	$(BIST_CHECK) --sources $(addprefix $(SIM_BAD_DIR)/bist_order_rtl/,$(SIM_RTL)) \
	  --models $(GATE_MODEL) checks/sim/icg_model.v $(MACRO_MODELS) --work $(SIM_BAD_DIR)/bist_order

# Refill buffer B's write enable is tied low in the top's netlist.
bad-bist-write: $(CELL_MODEL) $(GATE_MODEL)
	$(need_netlists)
	mkdir -p $(SIM_BAD_DIR)
	sed '/u_refill_b\.u_ram /s/\.we_in([^)]*)/.we_in(1'"'"'b0)/' $(TOP_NETLIST) > $(SIM_BAD_DIR)/sor_top_bist_write.v
	! diff -q $(TOP_NETLIST) $(SIM_BAD_DIR)/sor_top_bist_write.v > /dev/null
	$(BIST_CHECK) --netlist $(SIM_BAD_DIR)/sor_top_bist_write.v --block $(SLICE_NETLIST) --models $(SIM_MODELS) \
	  --work $(SIM_BAD_DIR)/bist_write
