FOUR_STATE_BUILD := $(BUILD)/four_state
FOUR_STATE_NETLIST ?= $(BUILD)/flow/psfp.v
FOUR_STATE_KIT := $(PDK_ROOT)/sky130A/libs.ref
FOUR_STATE_MODELS := $(FOUR_STATE_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(FOUR_STATE_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(FOUR_STATE_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(FOUR_STATE_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
FOUR_STATE_BENCH := tests/reset_x_tb.sv
FOUR_STATE_TIME_LIMIT := 300

# every register starts at x: no -initreg and no two-state start
FOUR_STATE_SIM = timeout $(FOUR_STATE_TIME_LIMIT) poppy sim -f $(1) --top reset_x_tb --seed 1 \
  -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

# the bad netlist ties the reset pin of the out_sof flop high, so that the flop
# holds its start value while no beat is loaded
FOUR_STATE_BAD_FLOP := u_gather.out_sof
FOUR_STATE_BAD_PIN := (\\$(subst .,\.,$(FOUR_STATE_BAD_FLOP))\$$\S+\s+\([^;]*?\.RESET_B\()[^)]*\)
FOUR_STATE_BAD_LINE := ERROR out_sof unknown from

.PHONY: four-state-reset four-state-reset-bad

four-state-reset:
	test -s $(FOUR_STATE_NETLIST)
	mkdir -p $(FOUR_STATE_BUILD)
	printf '%s\n' $(FOUR_STATE_MODELS) $(FOUR_STATE_NETLIST) $(FOUR_STATE_BENCH) > $(FOUR_STATE_BUILD)/files.f
	@status=0; SECONDS=0; \
	  $(call FOUR_STATE_SIM,$(FOUR_STATE_BUILD)/files.f) > $(FOUR_STATE_BUILD)/reset.log 2>&1 || status=$$?; \
	  echo "simulator exit $$status after $$SECONDS s"; \
	  grep -E '^(ERROR|FOUR STATE)' $(FOUR_STATE_BUILD)/reset.log | head -n 40; \
	  test $$status -eq 0 && grep -E '^FOUR STATE (PASS|FAIL)' $(FOUR_STATE_BUILD)/reset.log | tail -n 1 | grep -qx 'FOUR STATE PASS'

$(FOUR_STATE_BUILD)/bad/psfp.v: $(FOUR_STATE_NETLIST)
	mkdir -p $(@D)
	perl -0777 -pe '$$n = s/$(FOUR_STATE_BAD_PIN)/$${1}1\x27b1)/g || 0; $$n == 1 or die "$$n reset pins of $(FOUR_STATE_BAD_FLOP)\n"' \
	  $< > $@.part
	mv $@.part $@

four-state-reset-bad: $(FOUR_STATE_BUILD)/bad/psfp.v
	printf '%s\n' $(FOUR_STATE_MODELS) $< $(FOUR_STATE_BENCH) > $(FOUR_STATE_BUILD)/bad/files.f
	@status=0; SECONDS=0; \
	  $(call FOUR_STATE_SIM,$(FOUR_STATE_BUILD)/bad/files.f) > $(FOUR_STATE_BUILD)/bad/reset.log 2>&1 || status=$$?; \
	  echo "simulator exit $$status after $$SECONDS s"; \
	  grep -E '^(ERROR|FOUR STATE)' $(FOUR_STATE_BUILD)/bad/reset.log | head -n 40; \
	  test $$status -eq 1 && grep -q '^FOUR STATE FAIL: ' $(FOUR_STATE_BUILD)/bad/reset.log \
	  && grep -qF '$(FOUR_STATE_BAD_LINE)' $(FOUR_STATE_BUILD)/bad/reset.log \
	  || { echo "unknown $(FOUR_STATE_BAD_FLOP) not detected"; exit 1; }
	@echo "four-state reset: unknown $(FOUR_STATE_BAD_FLOP) detected"
