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

.PHONY: help

help:
	@echo "make sim          testbench runs in the simulator"
	@echo "make synth        synthesis of psfp"
	@echo "make equivalence  equivalence of the last netlist with the RTL"
	@echo "make place        floorplan, scan, global and detailed placement"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make global-route  global route of the placed design, with its congestion report"
	@echo "make check-route  fails while global route overflows"
	@echo "make early        sign-off constraint checks on the placed design"
	@echo "make check-table-inputs  no table SRAM write input comes from a flop with reset"
	@echo "make scan-shift   shift a pattern through every scan chain of the placed netlist (about 20 minutes)"
	@echo "make model        protocol models"
	@echo "make ci           what CI runs"


# continuous integration: the bench in sign-off, the flow through placement,
# equivalence of the placed netlist, the early sign-off checks and the floorplan check
CI_STEPS := test-model signoff-bench synth check-table-inputs check-table-inputs-bad place equivalence-placed early \
  check-floorplan check-floorplan-bad

.PHONY: ci signoff-bench equivalence-placed

signoff-bench:
	signoff run signoff/psfp.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci

SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants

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
