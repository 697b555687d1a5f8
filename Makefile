SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4
export THREADS

-include tools/tools.mk
-include flow/synth.mk
-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/clocks.mk
-include tools/four_state.mk
-include eco/eco.mk

.PHONY: help

help:
	@echo "make sim          testbench runs in the simulator"
	@echo "make synth        synthesis of psfp"
	@echo "make equivalence  equivalence of the last netlist with the RTL"
	@echo "make place        floorplan, scan, global and detailed placement"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make global-route  global route of the placed design, with its congestion report"
	@echo "make check-route  fails while global route overflows"
	@echo "make route-violations  the detailed router's violations by region, beside the cuts of route-report"
	@echo "make crossings    nets across each SRAM row and column against the tracks there"
	@echo "make pin-map      the pin table of doc/pin_map.rst from a layout (PIN_MAP_DEF)"
	@echo "make early        sign-off constraint checks on the placed design"
	@echo "make check-table-inputs  no table SRAM write input, nor the D input of its flop, comes from a flop with asynchronous reset"
	@echo "make scan-shift   shift a pattern through every scan chain of the placed netlist (about 20 minutes)"
	@echo "make cts          clock tree, with timing repair after it"
	@echo "make route        global and detailed routing with antenna repair"
	@echo "make views        fill, parasitics and the hand-off views (DEF, netlist, SPEF, SDC, GDS)"
	@echo "make clock-tree   insertion delay and skew of both clock trees on the final layout, every corner and mode"
	@echo "make check-gds-antenna  antenna ratios of met1 to met4 on the GDS, with the SRAMs' and cells' own layout (-revb for revision B)"
	@echo "make four-state-reset  no control output unknown after reset, on the final netlist"
	@echo "make signoff      everything from a clean build to GDS, the whole sign-off run and the own checks"
	@echo "make model        protocol models"
	@echo "make ci           what CI runs"


# continuous integration: the bench in sign-off, the flow through placement,
# equivalence of the placed netlist, the early sign-off checks and the floorplan check
CI_STEPS := test-model signoff-bench signoff-bench-revb synth check-table-inputs check-table-inputs-bad place equivalence-placed early \
  check-floorplan check-floorplan-bad pin-map-bad clock-tree-bad four-state-placed four-state-placed-bad \
  check-doc-figures check-doc-figures-bad check-gds-antenna-bad

# sign-off: the whole flow from a clean build to GDS, the whole sign-off run, and the checks of the
# project's own on the routed design
SIGNOFF_STEPS := views signoff-run check-layout check-gds-antenna clock-tree four-state-reset scan-shift-final $(REVB_SIGNOFF_STEPS)

.PHONY: signoff signoff-run check-layout scan-shift-final

# SIGNOFF_RUN_ARGS=--record renews runs/signoff.csv, to be committed after a run that moved the figures
signoff-run: views
	signoff run signoff/psfp.toml --out $(BUILD)/signoff/psfp $(SIGNOFF_RUN_ARGS)

check-layout: views
	$(FLOW_CHECK) --final --def $(FLOW_DIR)/psfp.def --settings $(FLOW_SETTINGS) --report $(FLOW_DIR)/layout_check.txt

scan-shift-final: views
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_DIR)/psfp.v

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAILED $$step"; failed="$$failed $$step"; }; \
	done; \
	echo "signoff steps: $(words $(SIGNOFF_STEPS)), failed:$${failed:- none}"; \
	test -z "$$failed"

.PHONY: ci signoff-bench signoff-bench-revb equivalence-placed four-state-placed four-state-placed-bad

four-state-placed: place
	$(MAKE) --no-print-directory four-state-reset FOUR_STATE_NETLIST=$(BUILD)/flow/7_detail_place.v

four-state-placed-bad: place
	$(MAKE) --no-print-directory four-state-reset-bad FOUR_STATE_NETLIST=$(BUILD)/flow/7_detail_place.v

signoff-bench:
	signoff run signoff/psfp.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci

SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

# revision B's bench on the patched copy
signoff-bench-revb: revb-tree
	signoff run signoff/psfp_revb.toml --only lock,design,bench --out $(BUILD)/signoff/ci_revb

equivalence-placed: place
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(BUILD)/flow/7_detail_place.v

ci:
	@failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAILED $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "ci: $$(( $(words $(CI_STEPS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
