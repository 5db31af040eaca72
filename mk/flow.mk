# Layout flow for one kit, from the project's root:
#   make -f mk/flow.mk KIT=asap7 place
# Each stage reads the database of the one before, so a stage can be run again
# alone once its input exists.

KIT ?= asap7
THREADS ?= 4

include tools/tools.mk
include flow/$(KIT)/config.mk

export KIT THREADS HB2_TAPS
export TOP = raisin_dec
export SDC_FILE = constraints/raisin_dec.sdc
export RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

BUILD = build/$(KIT)
LOGS = $(BUILD)/logs
export REPORT_DIR = $(BUILD)/reports
export SYNTH_DIR = $(BUILD)/synth$(if $(HB2_TAPS),_taps$(HB2_TAPS))
NETLIST = $(SYNTH_DIR)/$(TOP).v
CONSTRAINTS = $(wildcard constraints/*.sdc)
STAGES = floorplan grid scan global_place detail_place

.PHONY: synth floorplan grid scan global-place detail-place place early-signoff layout-picture layout-check equivalence clean-layout
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
grid: $(BUILD)/grid.odb
scan: $(BUILD)/scan.odb
global-place: $(BUILD)/global_place.odb
detail-place: $(BUILD)/detail_place.odb
place: detail-place layout-check layout-picture

$(NETLIST): $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/$(KIT)/config.mk
	@mkdir -p $(LOGS) $(SYNTH_DIR)
	$(SYNTHESIS) > $(LOGS)/$(notdir $(SYNTH_DIR)).log 2>&1 || { tail -30 $(LOGS)/$(notdir $(SYNTH_DIR)).log; exit 1; }

# One rule a stage: input database, script, output database and DEF
define stage
$(BUILD)/$(1).odb: $(2) flow/$(1).tcl flow/load.tcl $(CONSTRAINTS) flow/$(KIT)/config.mk
	@mkdir -p $(LOGS) $(REPORT_DIR)
	STAGE_IN=$(2) STAGE_OUT=$(BUILD)/$(1) $(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef
$(eval $(call stage,floorplan,$(NETLIST)))
$(eval $(call stage,grid,$(BUILD)/floorplan.odb))
$(eval $(call stage,scan,$(BUILD)/grid.odb))
$(eval $(call stage,global_place,$(BUILD)/scan.odb))
$(eval $(call stage,detail_place,$(BUILD)/global_place.odb))

# The floorplan with its scan flops keeps the planned budgets. Placement sizes
# cells up and adds buffers, so the placed design may exceed them by ten points.
CHECK_LAYOUT = python3 flow/check_layout.py --lef $(CELL_LEFS) \
  --top-signal-layer $(lastword $(subst -, ,$(ROUTING_LAYERS))) \
  --plain-flops '$(SCAN_SWAP_FROM)' --scan-enable-pin $(SCAN_ENABLE_PIN)
layout-check: $(BUILD)/detail_place.odb
	$(CHECK_LAYOUT) --utilization 0.57 0.60 --region-utilization 0.65 $(BUILD)/scan.def
	$(CHECK_LAYOUT) --utilization 0.55 0.70 --region-utilization 0.75 $(BUILD)/detail_place.def

layout-picture: $(BUILD)/detail_place.png
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	IMAGE_IN=$(BUILD)/$*.def IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(LOGS)/$*_picture.log 2>&1

early-signoff: $(BUILD)/detail_place.odb
	signoff run signoff/dec_$(KIT).toml --early $(BUILD)/detail_place.def --out build/signoff_early/$(KIT)

equivalence: $(NETLIST)
	$(EQUIVALENCE) $(NETLIST) $(SYNTH_DIR)/equivalence

clean-layout:
	rm -f $(foreach stage,$(STAGES),$(BUILD)/$(stage).odb $(BUILD)/$(stage).def)
