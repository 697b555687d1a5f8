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

# The design description of the copy, with its paths from the project's root, for sign-off.
define REVB_DESIGN
import json, sys
root, name = sys.argv[1], sys.argv[2]
design = json.load(open(f"{root}/{name}"))
inside = lambda path: f"{root}/{path}"
design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
design["model"] = inside(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [inside(path) for path in design["bench"][key]]
design["flow"]["sdc"] = [inside(path) for path in design["flow"]["sdc"]]
design["bench"]["plusargs"] = [f"{args} +cases={root}/tests/cases/" for args in design["bench"]["plusargs"]]
json.dump(design, sys.stdout, indent=2)
endef
export REVB_DESIGN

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
	python3 -c "$$REVB_DESIGN" $(REVB) design.json > $(REVB)/design_revb.json
	touch $@

revb-sim: revb-tree
	$(REVB_MAKE) sim

revb-synth: revb-tree
	$(REVB_MAKE) SYNTH_DIR=$(REVB_DIR)/synth synth
