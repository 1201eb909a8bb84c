# ----------------------------------------------------------------------
# checks.mk    Project checks beyond the sign-off command
# ----------------------------------------------------------------------

CHECK_DIR       ?= $(BUILD_DIR)/checks
FINAL_DB        ?= $(BUILD_DIR)/final/frac_slice.odb
FLOORPLAN_DB    ?= $(BUILD_DIR)/floorplan/1_floorplan.odb
ROUTED_DB       ?= $(FINAL_DB)
SCAN_NETLIST    ?= $(BUILD_DIR)/final/frac_slice.v
ABSTRACT_LEF    ?= $(BUILD_DIR)/views/frac_slice.lef
SCAN_CHAINS_RPT ?= $(BUILD_DIR)/place/scan_chains.rpt
RESET_NETLIST   ?= $(BUILD_DIR)/synth/frac_slice.v
IVERILOG        ?= iverilog
VVP             ?= vvp
SIM_TIMEOUT     ?= 900

PLACED_NETLIST  = $(CHECK_DIR)/4_place.v
RTL_ELAB        = $(CHECK_DIR)/frac_slice_rtl.v
CELL_LIBRARY    = $(CHECK_DIR)/asap7_cells.v
CELL_MODEL_DIR  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     = $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v \
                      OA_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v) \
                  $(CELL_MODEL_DIR)/empty.v
TB_MODELS       = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv

CHECKS = check-scan check-reset-x check-vt check-outline check-m7 check-abstract

.PHONY: checks $(CHECKS) placed-netlist

# Every check runs, and the target fails if any of them does
checks:
	@status=0; \
	    for check in $(CHECKS); do \
	        echo "==== $$check"; \
	        $(MAKE) --no-print-directory $$check || status=1; \
	    done; \
	    exit $$status

# ======================================================================
# Simulation models
# ======================================================================

# The kit has RVT models only, so the LVT and SLVT ones are renamed
# copies. Its RVT ICGx1 gives way to the model that the RTL bench uses.
$(CELL_LIBRARY): $(CELL_MODELS)
	@mkdir -p $(@D)
	@cat $(CELL_MODELS) > $@.rvt
	@{ awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} /^endmodule/ {skip = 0}' $@.rvt; \
	    for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $@.rvt; done; } > $@
	@rm $@.rvt

# Netlist of the placed database, for the scan check before the flow
# writes the final netlist
placed-netlist:
	@mkdir -p $(CHECK_DIR)
	@printf 'read_db %s\nwrite_verilog %s\n' $(PLACE) $(PLACED_NETLIST) \
	    | $(OPENROAD) -no_init -no_splash -exit /dev/stdin > $(CHECK_DIR)/placed_netlist.log 2>&1 \
	    || { tail -n 5 $(CHECK_DIR)/placed_netlist.log; exit 1; }

# ======================================================================
# Runners
# ======================================================================

# A missing input, compile error, crash or time-out fails the check, and
# only the bench's own PASSED line passes it.
# Arguments: log name, bench top, sources, plusargs, check title.
define run_bench
	@mkdir -p $(CHECK_DIR)
	@for file in $(3); do \
	    test -f $$file || { echo "$(5) CHECK FAILED: no file $$file"; exit 1; }; \
	done
	@{ timeout $(SIM_TIMEOUT) $(IVERILOG) -g2012 -o $(CHECK_DIR)/$(1).vvp -s $(2) $(3) \
	    && timeout $(SIM_TIMEOUT) $(VVP) -n $(CHECK_DIR)/$(1).vvp $(4); } > $(CHECK_DIR)/$(1).log 2>&1; \
	    status=$$?; \
	    grep -E "^(chain|miss|known|unknown) |CHECK (PASSED|FAILED)" $(CHECK_DIR)/$(1).log; \
	    if [ $$status -ne 0 ] || ! grep -q "CHECK PASSED" $(CHECK_DIR)/$(1).log; then \
	        grep -q "CHECK FAILED" $(CHECK_DIR)/$(1).log \
	            || echo "$(5) CHECK FAILED: simulation exit $$status, see $(CHECK_DIR)/$(1).log"; \
	        exit 1; \
	    fi
endef

# Arguments: environment, script, log name, check title
define run_openroad
	@mkdir -p $(CHECK_DIR)
	@$(1) timeout $(SIM_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $(2) > $(CHECK_DIR)/$(3).log 2>&1; \
	    status=$$?; \
	    grep -v -E "^\[(INFO|WARNING) " $(CHECK_DIR)/$(3).log; \
	    if [ $$status -ne 0 ] || ! grep -q "CHECK PASSED" $(CHECK_DIR)/$(3).log; then \
	        grep -q "CHECK FAILED" $(CHECK_DIR)/$(3).log \
	            || echo "$(4) CHECK FAILED: OpenROAD exit $$status, see $(CHECK_DIR)/$(3).log"; \
	        exit 1; \
	    fi
endef

# ======================================================================
# Checks
# ======================================================================

check-scan: $(CELL_LIBRARY)
	$(call run_bench,scan,frac_scan_tb,tb/frac_scan_tb.sv $(SCAN_NETLIST) $(CELL_LIBRARY) $(TB_MODELS),+chains=$(SCAN_CHAINS_RPT),SCAN)

# The RTL always, and the synthesized netlist unless RESET_NETLIST is empty.
# The RTL is simulated after the Yosys front end (scripts/elaborate_rtl.tcl),
# since Icarus cannot elaborate some of its port expressions; it is
# elaborated anew on every run, so a changed RTL file is always the one read.
check-reset-x: $(CELL_LIBRARY)
	@mkdir -p $(CHECK_DIR)
	@RTL_ELAB=$(RTL_ELAB) TB_MODELS="$(TB_MODELS)" $(YOSYS) -q -c scripts/elaborate_rtl.tcl \
	    > $(CHECK_DIR)/reset_x_elaborate.log 2>&1 \
	    || { tail -n 5 $(CHECK_DIR)/reset_x_elaborate.log; \
	         echo "RESET X CHECK FAILED (RTL): elaboration failed, see $(CHECK_DIR)/reset_x_elaborate.log"; \
	         rm -f $(RTL_ELAB); exit 1; }
	$(call run_bench,reset_x_rtl,frac_reset_x_tb,tb/frac_reset_x_tb.sv $(RTL_ELAB) $(TB_MODELS),+label=RTL,RESET X)
ifneq ($(RESET_NETLIST),)
	$(call run_bench,reset_x_netlist,frac_reset_x_tb,tb/frac_reset_x_tb.sv $(RESET_NETLIST) $(CELL_LIBRARY) $(TB_MODELS),+label=$(RESET_NETLIST),RESET X)
endif

check-vt:
	$(call run_openroad,FINAL_DB=$(FINAL_DB),scripts/check_vt_mix.tcl,vt_mix,VT)

check-outline:
	$(call run_openroad,FINAL_DB=$(FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB),scripts/check_outline.tcl,outline,OUTLINE)

check-m7:
	$(call run_openroad,ROUTED_DB=$(ROUTED_DB),scripts/check_m7_tracks.tcl,m7_tracks,M7 TRACK)

# The abstract against the final layout, which it must cover
check-abstract:
	$(call run_openroad,ABSTRACT_LEF=$(ABSTRACT_LEF) FINAL_DB=$(FINAL_DB),scripts/check_abstract.tcl,abstract,ABSTRACT)
