CHECKS_DIR ?= $(BUILD)/checks
CHECKS_PYTHON ?= python3
TABLE_INPUTS = $(CHECKS_PYTHON) scripts/check_table_inputs.py

.PHONY: check-table-inputs check-table-inputs-bad

check-table-inputs: $(BUILD)/synth/psfp.v
	$(TABLE_INPUTS) --netlist $<

# Each bad netlist must be rejected with exactly its line and no other. The first feeds one meter table
# address bit from a flop with a core reset through a buffer. The second feeds the meter table write
# enable from a flop without reset whose D input is decoded from a slot flag with a core reset, and an
# address bit from a scan flop whose scan input comes from a flop with a core reset, which the check must
# pass over.
TABLE_INPUTS_LINE_table_inputs_bad = FAIL u_engine.u_meter.u_table.u_macro/addr0[3]: flop u_engine.u_meter.write_addr[3]$$_DFF_PN0_ (sky130_fd_sc_hd__dfrtp_1) has asynchronous pin RESET_B
TABLE_INPUTS_LINE_table_inputs_cone_bad = FAIL u_engine.u_meter.u_table.u_macro/csb0: D cone of flop u_engine.u_meter.write_en$$_DFF_P_ (sky130_fd_sc_hd__dfxtp_1) holds flop u_engine.slot_update$$_DFFE_PP0P_ (sky130_fd_sc_hd__dfrtp_1) with asynchronous pin RESET_B

define TABLE_INPUTS_REJECT
status=0; $(TABLE_INPUTS) --netlist tests/cases/$(1).v > $(CHECKS_DIR)/$(1).txt || status=$$?; \
  cat $(CHECKS_DIR)/$(1).txt; \
  test $$status -eq 1 && test "$$(grep -c '^FAIL' $(CHECKS_DIR)/$(1).txt)" -eq 1 \
  && grep -qxF '$(TABLE_INPUTS_LINE_$(1))' $(CHECKS_DIR)/$(1).txt \
  || { echo "bad table inputs ($(1)) not rejected (exit $$status)"; exit 1; }
endef

check-table-inputs-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call TABLE_INPUTS_REJECT,table_inputs_bad)
	@$(call TABLE_INPUTS_REJECT,table_inputs_cone_bad)
	@echo "table input check: both bad netlists rejected"

# figures that the specification gives in more than one place: the frame-rate bound (design review
# B8) and the core and areas of revision B's Area section (B9); nine 2 KB SRAMs and one 1 KB SRAM
DOC_FIGURES = $(CHECKS_PYTHON) scripts/check_doc_figures.py --settings flow/settings.mk \
  --macro-lef $(PLATFORM_LIBS)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef 9 \
  --macro-lef $(PLATFORM_LIBS)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef 1

.PHONY: check-doc-figures check-doc-figures-bad

check-doc-figures:
	$(DOC_FIGURES) --spec doc/specification.rst

# Two bad copies of the specification: revision B with a frame-rate figure of its own, as before
# B8, and an Area section whose core misses the settings by one row; each must fail on its line.
check-doc-figures-bad:
	@mkdir -p $(CHECKS_DIR)
	@sed -e 's/^- The frame rate bound of the Engine section holds,/- The frame rate of 17.6 Mframe\/s holds,/' \
	  doc/specification.rst > $(CHECKS_DIR)/spec_bound_bad.rst
	@sed -e 's/fixes, 4,056,050 um2,/fixes, 4,060,374 um2,/' doc/specification.rst > $(CHECKS_DIR)/spec_area_bad.rst
	@for case in bound:frame-rate.figures area:revision.B.area; do \
	  name=$${case%%:*}; line=$${case#*:}; status=0; \
	  $(DOC_FIGURES) --spec $(CHECKS_DIR)/spec_$${name}_bad.rst > $(CHECKS_DIR)/doc_figures_$$name.txt || status=$$?; \
	  cat $(CHECKS_DIR)/doc_figures_$$name.txt; \
	  test $$status -eq 1 && grep -q "^FAIL $$line:" $(CHECKS_DIR)/doc_figures_$$name.txt \
	    && test "$$(grep -c '^FAIL' $(CHECKS_DIR)/doc_figures_$$name.txt)" -eq 1 \
	    || { echo "bad specification ($$name) not rejected (exit $$status)"; exit 1; }; \
	done
	@echo "document figure check: both bad copies rejected"

# Antenna ratios of met1 to met4 on the GDS, with the metal and gates inside the SRAMs and cells, and
# with the nets as the drawn shapes join them, which sign-off's antenna check, judging each net of the
# database on its own wires and the LEF views, does not see
GDS_ANTENNA = $(CHECKS_PYTHON) scripts/gds_antenna.py --threads $(THREADS)

.PHONY: check-gds-antenna check-gds-antenna-revb check-gds-antenna-bad

check-gds-antenna: views
	@mkdir -p $(CHECKS_DIR)
	$(GDS_ANTENNA) --gds $(FLOW_DIR)/psfp.gds --report $(CHECKS_DIR)/gds_antenna.lyrdb

check-gds-antenna-revb: revb-views
	@mkdir -p $(CHECKS_DIR)
	$(GDS_ANTENNA) --gds $(REVB_FLOW_DIR)/psfp.gds --report $(CHECKS_DIR)/gds_antenna_revb.lyrdb

# A drawn GDS with two gates under 100 um of met1: the one with no diffusion joined must fail the 400
# bar of met1, and no other line may fail, so the one with a diode joined must pass.
check-gds-antenna-bad:
	@mkdir -p $(CHECKS_DIR)
	@klayout -b -r scripts/gds_antenna_bad.py -rd out=$(abspath $(CHECKS_DIR))/gds_antenna_bad.gds
	@status=0; $(GDS_ANTENNA) --gds $(CHECKS_DIR)/gds_antenna_bad.gds --report $(CHECKS_DIR)/gds_antenna_bad.lyrdb \
	  > $(CHECKS_DIR)/gds_antenna_bad.txt || status=$$?; \
	cat $(CHECKS_DIR)/gds_antenna_bad.txt; \
	test $$status -eq 1 && test "$$(grep -c '^FAIL' $(CHECKS_DIR)/gds_antenna_bad.txt)" -eq 1 \
	  && grep -q '^FAIL met1 no diffusion: 1 shapes on 1 islands' $(CHECKS_DIR)/gds_antenna_bad.txt \
	  && test "$$(grep -c '^PASS' $(CHECKS_DIR)/gds_antenna_bad.txt)" -eq 7 \
	  || { echo "bad GDS not rejected as drawn (exit $$status)"; exit 1; }
	@echo "GDS antenna check: the bad GDS rejected on met1 alone"
