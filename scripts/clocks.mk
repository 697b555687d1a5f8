CLOCK_TREE_DIR := $(BUILD)/clock_tree
CLOCK_TREE_NETLIST ?= $(BUILD)/flow/psfp.v
CLOCK_TREE_SPEF ?= $(BUILD)/flow/psfp.spef
CLOCK_TREE_KIT := $(PDK_ROOT)/sky130A/libs.ref
CLOCK_TREE_SRAM_LIBS := $(CLOCK_TREE_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(CLOCK_TREE_KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
CLOCK_TREE_SLOW_LIBS := $(CLOCK_TREE_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(CLOCK_TREE_SRAM_LIBS)
CLOCK_TREE_FAST_LIBS := $(CLOCK_TREE_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(CLOCK_TREE_SRAM_LIBS)

# limits in ns on insertion delay and skew, from the specification's section Clocks and resets
CLOCK_TREE_CHECK = python3 scripts/clock_tree.py $(addprefix --lib ,$(CLOCK_TREE_SLOW_LIBS)) \
  --max-insertion 3.5 --max-skew 0.7

.PHONY: clock-tree clock-tree-bad

# one timer run for each corner and mode, of one thread each, as many side by side as THREADS allows
clock-tree:
	@mkdir -p $(CLOCK_TREE_DIR)
	$(CLOCK_TREE_CHECK) --netlist $(CLOCK_TREE_NETLIST) --spef $(CLOCK_TREE_SPEF) \
	  --corner slow $(CLOCK_TREE_SLOW_LIBS) --corner fast $(CLOCK_TREE_FAST_LIBS) \
	  --mode func constraints/psfp_func.sdc --mode shift constraints/psfp_shift.sdc \
	  --out $(CLOCK_TREE_DIR) --jobs $(or $(THREADS),4) | tee $(CLOCK_TREE_DIR)/clock_tree.txt

# The check must reject each hand-written report on the small netlist: a gated flop at 3.9 ns, a line
# that it cannot read, one SRAM clock pin left out, and a report that is missing.
CLOCK_TREE_BAD = $(CLOCK_TREE_CHECK) --netlist tests/cases/clock_tree_bad.v --report
CLOCK_TREE_SLOW_LINE = CLOCK TREE FAIL clk_core slow func: insertion delay 3.900 ns at u_merge.state[2]$$_DFF_P_/CLK, over 3.5 ns
CLOCK_TREE_UNPARSED_LINE = ERROR tests/cases/clock_tree_unparsed.rpt:12: unparsed line: sink u_core.state[1]$$_DFF_P_/CLK sky130_fd_sc_hd__sdfxtp_1 ^ 3.26
CLOCK_TREE_SHORT_LINE = ERROR tests/cases/clock_tree_short.rpt: clk_core has 5 sinks, below the 6 of the netlist (missing u_lookup.u_table.u_macro/clk1)
CLOCK_TREE_MISSING_LINE = ERROR tests/cases/clock_tree_missing.rpt: no such file

clock-tree-bad:
	@mkdir -p $(CLOCK_TREE_DIR)
	@status=0; $(CLOCK_TREE_BAD) tests/cases/clock_tree_slow_sink.rpt > $(CLOCK_TREE_DIR)/bad_slow.txt || status=$$?; \
	  test $$status -eq 1 && test "$$(grep -c '^CLOCK TREE FAIL' $(CLOCK_TREE_DIR)/bad_slow.txt)" -eq 1 \
	  && grep -qxF '$(CLOCK_TREE_SLOW_LINE)' $(CLOCK_TREE_DIR)/bad_slow.txt \
	  || { cat $(CLOCK_TREE_DIR)/bad_slow.txt; echo "slow sink not rejected (exit $$status)"; exit 1; }
	@status=0; $(CLOCK_TREE_BAD) tests/cases/clock_tree_unparsed.rpt > $(CLOCK_TREE_DIR)/bad_unparsed.txt || status=$$?; \
	  test $$status -eq 2 && test "$$(grep -c '^ERROR' $(CLOCK_TREE_DIR)/bad_unparsed.txt)" -eq 1 \
	  && grep -qxF '$(CLOCK_TREE_UNPARSED_LINE)' $(CLOCK_TREE_DIR)/bad_unparsed.txt \
	  || { cat $(CLOCK_TREE_DIR)/bad_unparsed.txt; echo "unparsed line not rejected (exit $$status)"; exit 1; }
	@status=0; $(CLOCK_TREE_BAD) tests/cases/clock_tree_short.rpt > $(CLOCK_TREE_DIR)/bad_short.txt || status=$$?; \
	  test $$status -eq 2 && grep -qxF '$(CLOCK_TREE_SHORT_LINE)' $(CLOCK_TREE_DIR)/bad_short.txt \
	  || { cat $(CLOCK_TREE_DIR)/bad_short.txt; echo "missing sink not rejected (exit $$status)"; exit 1; }
	@status=0; $(CLOCK_TREE_BAD) tests/cases/clock_tree_missing.rpt > $(CLOCK_TREE_DIR)/bad_missing.txt || status=$$?; \
	  test $$status -eq 2 && grep -qxF '$(CLOCK_TREE_MISSING_LINE)' $(CLOCK_TREE_DIR)/bad_missing.txt \
	  || { cat $(CLOCK_TREE_DIR)/bad_missing.txt; echo "missing report not rejected (exit $$status)"; exit 1; }
	@grep -h '^CLOCK TREE FAIL clk\|^ERROR' $(CLOCK_TREE_DIR)/bad_*.txt
	@echo "clock tree check: 4 bad inputs rejected"
