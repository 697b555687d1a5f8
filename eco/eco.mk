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

# revision B layout
# The flow runs on revision B's netlist with revision A's settings but for the assignments of
# flow/settings_revb.mk, which give revision B's engine more room in the same outline, and every pin
# takes the layer and shape that it has in revision A's layout. Revision A places its pins once, ahead
# of the grid, and no later stage moves them, so its pin stage is the source.
REVB_FLOW_DIR := $(BUILD)/flow_revb
REVB_FLOW_SETTINGS := $(REVB_FLOW_DIR)/settings.mk
REVB_FLOW = $(MAKE) --no-print-directory FLOW_SETTINGS=$(REVB_FLOW_SETTINGS) FLOW_NETLIST=$(REVB)/synth/psfp.v \
  FLOW_DIR=$(REVB_FLOW_DIR) FLOW_PINS_DEF=$(FLOW_DIR)/2_pins.def FLOW_SDC=$(REVB)/constraints/psfp_func.sdc

.PHONY: revb-views revb-place

$(REVB_FLOW_SETTINGS): $(FLOW_SETTINGS) flow/settings_revb.mk scripts/merge_settings.py
	@mkdir -p $(@D)
	python3 scripts/merge_settings.py --base $(FLOW_SETTINGS) --override flow/settings_revb.mk --out $@

revb-place: revb-synth $(FLOW_DIR)/2_pins.def $(REVB_FLOW_SETTINGS)
	$(REVB_FLOW) place

revb-views: revb-synth $(FLOW_DIR)/2_pins.def $(REVB_FLOW_SETTINGS)
	$(REVB_FLOW) views

# revision B's sign-off and own checks on its final layout, beside revision A's
REVB_UTILIZATION_MAX := 48
REVB_SIGNOFF_STEPS := revb-views signoff-run-revb check-layout-revb check-gds-antenna-revb clock-tree-revb four-state-reset-revb \
  scan-shift-final-revb

.PHONY: signoff-run-revb check-layout-revb clock-tree-revb four-state-reset-revb scan-shift-final-revb

signoff-run-revb: revb-views
	signoff run signoff/psfp_revb.toml --out $(BUILD)/signoff/psfp_revb $(SIGNOFF_RUN_ARGS)

check-layout-revb: revb-views
	$(FLOW_CHECK) --final --utilization-max $(REVB_UTILIZATION_MAX) --def $(REVB_FLOW_DIR)/psfp.def \
	  --settings $(REVB_FLOW_SETTINGS) --report $(REVB_FLOW_DIR)/layout_check.txt

clock-tree-revb: revb-views
	$(MAKE) --no-print-directory clock-tree CLOCK_TREE_NETLIST=$(REVB_FLOW_DIR)/psfp.v \
	  CLOCK_TREE_SPEF=$(REVB_FLOW_DIR)/psfp.spef CLOCK_TREE_DIR=$(BUILD)/clock_tree_revb

four-state-reset-revb: revb-views
	$(MAKE) --no-print-directory four-state-reset FOUR_STATE_NETLIST=$(REVB_FLOW_DIR)/psfp.v \
	  FOUR_STATE_BUILD=$(BUILD)/four_state_revb

scan-shift-final-revb: revb-views
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REVB_FLOW_DIR)/psfp.v SCAN_BUILD=$(BUILD)/scan_revb
