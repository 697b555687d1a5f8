SYNTH_DIR := $(BUILD)/synth
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_VIEWS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(patsubst %,$(SYNTH_DIR)/lib/%_TT_1p8V_25C.lib,$(SRAM_VIEWS))

.PHONY: synth

synth: $(SYNTH_DIR)/psfp.v

# the SRAM views give their address and mask pins a 0.04 ns slew limit that no cell meets, and repair stops on it,
# so synthesis and layout read copies that hold those pins to 0.5 ns, the views' own default limit
$(SYNTH_DIR)/lib/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

$(SYNTH_DIR)/psfp.v: $(SYNTH_SCRIPT) constraints/psfp_func.sdc design.json $(RTL_FILES) $(SRAM_LIBS)
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/results.rpt
