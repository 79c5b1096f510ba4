# =============================================================================
# Makefile : sandperch_mf build, flow and checks
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 8

WORK_HOME    := $(CURDIR)/build/flow
RESULTS      := $(WORK_HOME)/results/asap7/sandperch_mf/$(FLOW_VARIANT)
REPORTS      := $(WORK_HOME)/reports/asap7/sandperch_mf/$(FLOW_VARIANT)
LOGS         := $(WORK_HOME)/logs/asap7/sandperch_mf/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so it is given here. DFFHQx4 has
# no scan twin and must stay out of the netlist. The RVT XOR, XNOR and half
# adder arcs of the fast library differ from the slow one, which leaves those
# cells without fast-corner delays when both corners are loaded.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
                XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R HAxp5_ASAP7_75t_R

ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)'

OPENROAD = openroad -no_init -no_splash -exit

# =============================================================================
# Stage inputs
# =============================================================================

RTL_FILES      := $(or $(VERILOG_FILES),$(wildcard rtl/*.sv))
SDC_FILES      := constraints/sandperch_mf_func.sdc constraints/sandperch_mf_shift.sdc
SETTINGS       := flow/config.mk
FLOORPLAN_TCL  := flow/scan_swap.tcl flow/pins.tcl
MACRO_TCL      := flow/macro_place.tcl
PDN_TCL        := flow/pdn.tcl
SCAN_TCL       := flow/scan_stitch.tcl
PLACE_TCL      := flow/port_registers.tcl flow/scan_stitch.tcl
SUPPLY_TCL     := flow/connect_supplies.tcl

# Content stamps
# A fresh checkout gives every file a new date, so each stage depends on a
# stamp of its inputs' content, which is rewritten only when that changes.
STAMPS := $(WORK_HOME)/stamps

define stamp
	@mkdir -p $(STAMPS)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMPS)/synth.sha: $(RTL_FILES) $(SDC_FILES) $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/floorplan.sha: $(FLOORPLAN_TCL) $(SETTINGS) FORCE ; $(stamp)
$(STAMPS)/macro.sha: $(MACRO_TCL) FORCE ; $(stamp)
$(STAMPS)/pdn.sha: $(PDN_TCL) FORCE ; $(stamp)
$(STAMPS)/scan.sha: $(SCAN_TCL) FORCE ; $(stamp)
$(STAMPS)/place.sha: $(PLACE_TCL) FORCE ; $(stamp)
$(STAMPS)/supply.sha: $(SUPPLY_TCL) FORCE ; $(stamp)

FORCE:

# =============================================================================
# Stages
# =============================================================================
# Each stage database depends on the one before it and on the stamp of its own
# scripts, and ORFS runs just that step, so a change restarts the flow where
# it matters.

.PHONY: all synth floorplan place ci-flow check-floorplan check-placed check-slvt clean-flow FORCE

all: place

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/macro.sha
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_4_floorplan_pdn.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/pdn.sha
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_4_floorplan_pdn.odb

# Global placement runs at one thread, at about 11 minutes against 7. At 8
# threads the step wrote another placement on each run from the same inputs
# (run F2), and two runs at one thread agreed (run F3), but six runs at one
# thread wrote six different databases in run M2's record, so the step does
# not repeat at either count. The pin placement's own global placement is
# pinned the same way, although its repeatability was not measured.
PLACE_CORES ?= 1

$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_4_floorplan_pdn.odb $(STAMPS)/scan.sha
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-3_1_place_gp_skip_io

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb
	$(ORFS) do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb $(STAMPS)/place.sha $(STAMPS)/supply.sha
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-3_3_place_gp

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/supply.sha
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

place: $(RESULTS)/3_5_place_dp.odb

# =============================================================================
# Checks
# =============================================================================
# ci-flow runs the flow through global placement and then both checks in
# turn. CI runs the same checks side by side (ci-placed).

CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb

ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-placed check-floorplan CHECK_DB=$(RESULTS)/3_3_place_gp.odb

# One session for each mode, since constraints read in one session add up.
check-placed:
	@status=0; \
	for sdc in $(SDC_FILES); do \
	  PLACED_DB=$(CHECK_DB) SDC_FILE=$$sdc FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/check_placed.tcl || status=1; \
	done; \
	exit $$status

check-slvt:
	PLACED_DB=$(CHECK_DB) $(OPENROAD) scripts/check_slvt.tcl

check-floorplan:
	PLACED_DB=$(CHECK_DB) SYNTH_DB=$(RESULTS)/1_synth.odb FLOW_CONFIG=flow/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: four-state

four-state:
	bash scripts/four_state.sh

# =============================================================================
# Continuous integration
# =============================================================================
# The function checks run beside the flow, and the four checks of the placed
# database run beside each other once global placement ends. With keep-going
# every check runs to its end, and make still fails if any one of them fails.
# Sign-off's simulations take FUNCTION_JOBS cores and ORFS takes NUM_CORES.
# ORFS runs its steps one at a time, since some of its targets copy the result
# of another.

SIGNOFF       := signoff run signoff/sandperch_mf.toml
PLACED_DB     := $(RESULTS)/3_3_place_gp.odb
FUNCTION_JOBS ?= 6
EARLY_JOBS    ?= 6

.PHONY: ci ci-function ci-placed ci-placed-func ci-placed-shift ci-floorplan ci-early

ci:
	$(MAKE) --no-print-directory --keep-going --jobs=5 --output-sync=target ci-function ci-placed

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/ci-function

ci-placed: ci-placed-func ci-placed-shift ci-floorplan ci-early

# Placed checks, one mode each
ci-placed-func ci-placed-shift: ci-placed-%: $(PLACED_DB)
	$(MAKE) --no-print-directory check-placed CHECK_DB=$< SDC_FILES=constraints/sandperch_mf_$*.sdc

ci-floorplan: $(PLACED_DB)
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$<

ci-early: $(PLACED_DB)
	$(SIGNOFF) --early $< -j $(EARLY_JOBS) --out build/signoff/ci-early

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(WORK_HOME)/objects/asap7/sandperch_mf/$(FLOW_VARIANT)

# =============================================================================
# Stages after placement
# =============================================================================

include flow/backend.mk
include flow/handoff.mk
include scripts/gate_level.mk
include scripts/correlation.mk
include scripts/figures.mk
