REVB := $(BUILD)/revb
REVB_DIR = $(abspath $(REVB))

# revision B tree
# The frozen sources are copied and the patches applied in stage order (RTL, reference model, bench), each stage
# written against the tree that the stages before it leave. Sub-makes of the copy run its own Makefile and tb/tb.mk.
REVB_SOURCES := rtl tb model tests constraints
REVB_MAKEFILES := Makefile flow/synth.mk tools/tools.mk tools/synth.tcl
REVB_PATCHES := $(wildcard $(foreach stage,rtl model tb,eco/revb_$(stage).patch))
REVB_PATCHES += $(filter-out $(REVB_PATCHES),$(sort $(wildcard eco/revb_*.patch)))
REVB_INPUTS := $(shell find $(REVB_SOURCES) -type f -not -path '*/__pycache__/*') design.json $(REVB_MAKEFILES) \
  $(REVB_PATCHES) eco/eco.mk
REVB_MAKE = $(MAKE) --no-print-directory -C $(REVB) BUILD=$(REVB_DIR)/build

.PHONY: revb-tree revb-sim revb-synth

revb-tree: $(REVB)/tree.stamp

$(REVB)/tree.stamp: $(REVB_INPUTS)
	rm -rf $(addprefix $(REVB)/,$(REVB_SOURCES) flow tools design.json* Makefile* tree.stamp)
	mkdir -p $(REVB)/flow $(REVB)/tools
	cp -r $(REVB_SOURCES) design.json Makefile $(REVB)/
	cp flow/synth.mk $(REVB)/flow/
	cp tools/tools.mk tools/synth.tcl $(REVB)/tools/
	find $(addprefix $(REVB)/,$(REVB_SOURCES)) -name __pycache__ -prune -exec rm -rf {} +
	for file in $(REVB_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(REVB) -i $(CURDIR)/$$file < /dev/null \
	    || { echo "$$file does not apply"; exit 1; }; \
	done
	touch $@

revb-sim: revb-tree
	$(REVB_MAKE) sim

revb-synth: revb-tree
	$(REVB_MAKE) SYNTH_DIR=$(REVB_DIR)/synth synth
