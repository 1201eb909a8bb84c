# ----------------------------------------------------------------------
# Makefile    Implementation stages and CI of frac_slice
# ----------------------------------------------------------------------

THREADS   ?= 8
ROUTE_THREADS ?= 6
VT_LIST   ?= L R
BUILD_DIR ?= build/frac_slice
SDC_FILE  ?= constraints/frac_slice.sdc
FLOW_HOME ?= /opt/orfs/flow
YOSYS     ?= yosys
OPENROAD  ?= openroad
PYTHON    ?= python3
SIGNOFF   ?= signoff

RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

export THREADS VT_LIST BUILD_DIR SDC_FILE FLOW_HOME RTL_FILES
export TMPDIR          = /tmp
export QT_QPA_PLATFORM = offscreen

LOG_DIR    = $(BUILD_DIR)/logs
LIB_STAMP  = $(BUILD_DIR)/lib/unpacked
SYNTH      = $(BUILD_DIR)/synth/frac_slice.v
FLOORPLAN  = $(BUILD_DIR)/floorplan/3_pdn.odb
PLACE      = $(BUILD_DIR)/place/4_place.odb
CTS        = $(BUILD_DIR)/cts/5_cts.odb
GRT        = $(BUILD_DIR)/grt/5_grt.odb
ROUTE      = $(BUILD_DIR)/route/6_route.odb
ECO        = $(BUILD_DIR)/eco/6_eco.odb
SWAP       = $(BUILD_DIR)/swap/6_swap.odb

.PHONY: all synth floorplan place cts grt route eco swap check-floorplan early ci clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH)
floorplan: $(FLOORPLAN)
place: $(PLACE)
cts: $(CTS)
grt: $(GRT)
route: $(ROUTE)
eco: $(ECO)
swap: $(SWAP)

# ======================================================================
# Content stamps
# ======================================================================

# A stage's stamp holds the hash of its inputs and is rewritten only when
# that hash changes, so a fresh checkout with new file dates reruns nothing
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) flow/settings.tcl flow/synth.tcl
FLOORPLAN_INPUTS = $(SYNTH) $(SDC_FILE) flow/settings.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
PLACE_INPUTS     = $(FLOORPLAN) $(SDC_FILE) flow/settings.tcl flow/place.tcl flow/scan_chains.tcl
CTS_INPUTS       = $(PLACE) $(SDC_FILE) flow/settings.tcl flow/backend.tcl flow/cts.tcl flow/clock_balance.tcl
GRT_INPUTS       = $(CTS) $(SDC_FILE) flow/settings.tcl flow/backend.tcl flow/grt.tcl flow/clock_balance.tcl \
                   flow/eco_ports.tcl flow/eco_slew.tcl
ROUTE_INPUTS     = $(GRT) $(SDC_FILE) flow/settings.tcl flow/backend.tcl flow/drt.tcl
ECO_INPUTS       = $(ROUTE) $(SDC_FILE) flow/settings.tcl flow/backend.tcl flow/eco.tcl flow/clock_balance.tcl \
                   flow/eco_ports.tcl flow/eco_layout.tcl flow/eco_pin_ends.py flow/eco_route.tcl
SWAP_INPUTS      = $(ECO) $(SDC_FILE) flow/settings.tcl flow/backend.tcl flow/eco_swap.tcl flow/clock_balance.tcl \
                   flow/eco_layout.tcl

$(BUILD_DIR)/synth/inputs.sha: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(VT_LIST))

$(BUILD_DIR)/floorplan/inputs.sha: FORCE | $(SYNTH)
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(VT_LIST))

$(BUILD_DIR)/place/inputs.sha: FORCE | $(FLOORPLAN)
	$(call write_stamp,$(PLACE_INPUTS),$(VT_LIST))

$(BUILD_DIR)/cts/inputs.sha: FORCE | $(PLACE)
	$(call write_stamp,$(CTS_INPUTS),$(VT_LIST))

$(BUILD_DIR)/grt/inputs.sha: FORCE | $(CTS)
	$(call write_stamp,$(GRT_INPUTS),$(VT_LIST))

$(BUILD_DIR)/route/inputs.sha: FORCE | $(GRT)
	$(call write_stamp,$(ROUTE_INPUTS),$(VT_LIST))

$(BUILD_DIR)/eco/inputs.sha: FORCE | $(ROUTE)
	$(call write_stamp,$(ECO_INPUTS),$(VT_LIST))

$(BUILD_DIR)/swap/inputs.sha: FORCE | $(ECO)
	$(call write_stamp,$(SWAP_INPUTS),$(VT_LIST))

# ======================================================================
# Stages
# ======================================================================

# A stage fails on a tool error, and on a constraint that matches nothing.
# The flow times mode flow of the SDC, with the test inputs free.
# Arguments: script, log name, and settings of the session if any.
define openroad_step
	FRAC_MODE=flow $(3) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(LOG_DIR)/$(2).log 2>&1 \
	    || { tail -n 40 $(LOG_DIR)/$(2).log; exit 1; }
	@! grep -E "\[(WARNING|ERROR) STA-[0-9]+\].* not found" $(LOG_DIR)/$(2).log
endef

$(LIB_STAMP):
	@mkdir -p $(@D)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_[SFT][SFT]_nldm_2*.lib*; do \
	    zcat -f $$lib > $(@D)/$$(basename $$lib .gz); \
	done
	touch $@

$(SYNTH): $(BUILD_DIR)/synth/inputs.sha | $(LIB_STAMP)
	@mkdir -p $(LOG_DIR)
	$(YOSYS) -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl > /dev/null \
	    || { tail -n 40 $(LOG_DIR)/synth.log; exit 1; }
	@cat $(BUILD_DIR)/synth/cells_by_unit.rpt

$(FLOORPLAN): $(BUILD_DIR)/floorplan/inputs.sha
	@mkdir -p $(LOG_DIR)
	$(call openroad_step,flow/floorplan.tcl,floorplan)
	$(call openroad_step,flow/scan.tcl,scan)
	$(call openroad_step,flow/pdn.tcl,pdn)
	@cat $(BUILD_DIR)/floorplan/floorplan.rpt

$(PLACE): $(BUILD_DIR)/place/inputs.sha
	@mkdir -p $(LOG_DIR)
	$(call openroad_step,flow/place.tcl,place)
	@head -n 4 $(BUILD_DIR)/place/timing.rpt

$(CTS): $(BUILD_DIR)/cts/inputs.sha
	@mkdir -p $(LOG_DIR)
	$(call openroad_step,flow/cts.tcl,cts)
	@head -n 6 $(BUILD_DIR)/cts/timing.rpt

$(GRT): $(BUILD_DIR)/grt/inputs.sha
	@mkdir -p $(LOG_DIR)
	$(call openroad_step,flow/grt.tcl,grt)
	@head -n 6 $(BUILD_DIR)/grt/timing.rpt

# Detailed routing scales with threads, and runs alone
$(ROUTE) $(ECO): THREADS = $(ROUTE_THREADS)

$(ROUTE): $(BUILD_DIR)/route/inputs.sha
	@mkdir -p $(LOG_DIR)
	$(call openroad_step,flow/drt.tcl,route)
	@head -n 4 $(BUILD_DIR)/route/timing.rpt

# Repair and routing run in sessions of their own
$(ECO): $(BUILD_DIR)/eco/inputs.sha
	@mkdir -p $(LOG_DIR)
	$(call openroad_step,flow/eco.tcl,eco)
	$(OPENROAD) -python flow/eco_pin_ends.py $(BUILD_DIR)/eco/6_eco_placed.odb $(BUILD_DIR)/eco/pin_ends.rpt \
	    > $(LOG_DIR)/eco_pin_ends.log 2>&1 || { tail -n 40 $(LOG_DIR)/eco_pin_ends.log; exit 1; }
	$(call openroad_step,flow/eco_route.tcl,eco_route)
	@grep -h "^ECO " $(LOG_DIR)/eco.log $(LOG_DIR)/eco_route.log

# Threshold-voltage swaps on the routed ECO, which keep every wire
$(SWAP): $(BUILD_DIR)/swap/inputs.sha
	@mkdir -p $(LOG_DIR)
	$(call openroad_step,flow/eco_swap.tcl,eco_swap)
	@grep -h "^SWAP " $(LOG_DIR)/eco_swap.log

# ======================================================================
# Checks
# ======================================================================

# A miss fails unless signoff/pending lists check_floorplan with its figure.
# CI points PLACED_DB at its own quick placement.
PLACED_DB ?= $(PLACE)

check-floorplan: $(PLACED_DB)
	@mkdir -p $(LOG_DIR)
	@PLACED_DB=$(PLACED_DB) FRAC_MODE=flow $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; \
	    grep -E "^(ok|MISS|note|FLOORPLAN)|Error" $(LOG_DIR)/check_floorplan.log; \
	    if [ $$status -ne 0 ]; then \
	        grep -E "^check_floorplan " signoff/pending || exit 1; \
	        echo "open: check_floorplan is listed in signoff/pending"; \
	    fi

early: $(PLACE)
	$(SIGNOFF) run signoff/frac_slice.toml --early $(PLACE)

# ======================================================================
# CI
# ======================================================================

# The four parts below run side by side, each on a fixed share of the
# machine so that runs repeat: 4 threads for the flow, 4 cores for the
# function group, and one each for the model and case checks, which take
# seconds.
CI_DIR     = $(BUILD_DIR)/ci
CI_PLACE   = $(CI_DIR)/place/4_place.odb
CI_THREADS = 4
CI_CORES   = 4
CI_CHECKS  = lock,design,bench,mutants,coverage
CI_PARTS   = ci-function ci-model ci-cases ci-flow

.PHONY: ci-place $(CI_PARTS)

# Each step prints its own time, so CI shows where the minutes go
define timed
	@echo "==== $(1)"
	@mkdir -p $(CI_DIR); start=$$(date +%s); $(2); status=$$?; \
	    line="==== $(1): $$(( $$(date +%s) - start )) s, exit $$status"; \
	    echo "$$line"; echo "$$line" >> $(CI_DIR)/times; exit $$status
endef

# Every part runs to its end even when another fails. Output is printed a
# target at a time so that parts never mix lines, and the summary at the
# end names each failed part.
ci:
	@rm -rf $(CI_DIR)
	$(call timed,signoff lock,$(SIGNOFF) lock)
	@start=$$(date +%s); \
	    $(MAKE) --no-print-directory -k -j 4 --output-sync=target $(CI_PARTS); status=$$?; \
	    echo "==== parts side by side: $$(( $$(date +%s) - start )) s, exit $$status"; \
	    cat $(CI_DIR)/times; \
	    sed -n 's/^==== \(.*\): [0-9]* s, exit [1-9][0-9]*$$/FAILED: \1/p' $(CI_DIR)/times; \
	    exit $$status

# Two sign-off runs may overlap, so each has its own folder
ci-function:
	$(call timed,design and bench,$(SIGNOFF) run signoff/frac_slice.toml -j $(CI_CORES) --out build/signoff/ci_function --only $(CI_CHECKS))

ci-model:
	$(call timed,model check,$(PYTHON) model/check_model.py)

ci-cases:
	$(call timed,case check,$(PYTHON) model/gen_cases.py --check)

# The early checks need the chains stitched and every cell legal, but not
# a timing-driven placement, which takes over half an hour. CI places
# quickly into its own folder and leaves the full flow's placement alone.
ci-place: $(CI_PLACE)

$(CI_PLACE): $(FLOORPLAN) $(SDC_FILE) flow/settings.tcl flow/ci_place.tcl flow/scan_chains.tcl
	@mkdir -p $(LOG_DIR)
	$(call openroad_step,flow/ci_place.tcl,ci_place)

ci-flow:
	$(call timed,synthesis,$(MAKE) --no-print-directory synth THREADS=$(CI_THREADS))
	$(call timed,floorplan,$(MAKE) --no-print-directory floorplan THREADS=$(CI_THREADS))
	$(call timed,quick placement,$(MAKE) --no-print-directory ci-place THREADS=$(CI_THREADS))
	$(call timed,early sign-off,$(SIGNOFF) run signoff/frac_slice.toml -j $(CI_THREADS) --out build/signoff/ci_early --early $(CI_PLACE))
	$(call timed,floorplan check,$(MAKE) --no-print-directory check-floorplan PLACED_DB=$(CI_PLACE))

clean:
	rm -rf $(BUILD_DIR)

include flow/checks.mk
include flow/finish.mk
