# =============================================================================
# figures.mk : measured and sign-off figures of a final database
# =============================================================================
# Included by the root Makefile, whose RESULTS, REPORTS, ORFS and FLOW_VARIANT
# it uses. The figures go to FIGURES_DIR: measured_CORNER.txt for each corner
# and signoff.txt.

FIGURES_DB       ?= $(RESULTS)/6_final.odb
FIGURES_SDC      ?= $(CURDIR)/constraints/sandperch_mf_func.sdc
FIGURES_SIGNOFF  ?= $(CURDIR)/build/signoff/sandperch_mf
FIGURES_SPEF_DIR ?= $(FIGURES_SIGNOFF)/parasitics
FIGURES_REPORT   ?= $(FIGURES_SIGNOFF)/report.json
FIGURES_POWER    ?= $(CURDIR)/signoff/sandperch_mf.power.toml
FIGURES_LIMITS   ?= $(CURDIR)/signoff/sandperch_mf.limits.toml
FIGURES_DIR      ?= $(REPORTS)/figures
FIGURES_CORNERS  ?= slow fast

# One session at a time, each at this thread count
FIGURES_CORES ?= 4

# Sign-off writes one SPEF for each of its corners. FIGURES_SPEF names a file
# for every corner instead, and PARASITICS=placement estimates the wires of
# an unrouted database.
FIGURES_SPEF ?=
PARASITICS   ?=
figures_signoff_corner_slow := SS
figures_signoff_corner_fast := FF
figures_signoff_corner_typ  := TT

define figures_measure
$(ORFS) NUM_CORES=$(FIGURES_CORES) run RUN_SCRIPT=$(CURDIR)/scripts/measure_figures.tcl \
  RUN_LOG_NAME_STEM=figures_$(1) FIGURES_CORNER=$(1) \
  FIGURES_DB=$(abspath $(FIGURES_DB)) FIGURES_SDC=$(abspath $(FIGURES_SDC)) \
  FIGURES_OUT=$(abspath $(FIGURES_DIR))/measured_$(1).txt \
  $(if $(filter placement,$(PARASITICS)),PARASITICS=placement, \
    FIGURES_SPEF=$(abspath $(or $(FIGURES_SPEF),$(FIGURES_SPEF_DIR)/$(figures_signoff_corner_$(1)).spef)))
endef

define figures_signoff
python3 scripts/signoff_figures.py $(FIGURES_REPORT) --power $(FIGURES_POWER) --limits $(FIGURES_LIMITS) \
  --db $(FIGURES_DB) \
  --measured $(foreach corner,$(FIGURES_CORNERS),$(FIGURES_DIR)/measured_$(corner).txt) \
  --out $(FIGURES_DIR)/signoff.txt
endef

.PHONY: figures figures-slow figures-fast figures-typ figures-signoff

# Every step runs even if one before it fails, and the target fails if any
# did. Each corner's file is removed first, so that no earlier run's figures
# stand in for a failed session.
figures:
	@mkdir -p $(FIGURES_DIR)
	rm -f $(FIGURES_DIR)/measured_*.txt $(FIGURES_DIR)/signoff.txt
	@status=0; \
	$(foreach corner,$(FIGURES_CORNERS),$(call figures_measure,$(corner)) || status=1; ) \
	$(figures_signoff) || status=1; \
	if [ $$status -ne 0 ]; then echo "figures: a step failed"; fi; \
	exit $$status

figures-slow figures-fast figures-typ: figures-%:
	@mkdir -p $(FIGURES_DIR)
	rm -f $(FIGURES_DIR)/measured_$*.txt
	$(call figures_measure,$*)

figures-signoff:
	@mkdir -p $(FIGURES_DIR)
	$(figures_signoff)
