# Layout flow for one kit, from the project's root:
#   make -f mk/flow.mk KIT=asap7 final
# Each stage reads the database of the one before. A stage runs again when the
# content of its inputs changes (scripts, settings, constraints, the database
# before it), whatever their dates.

KIT ?= asap7
THREADS ?= 4

include tools/tools.mk
include mk/gate.mk
include flow/$(KIT)/config.mk

# A speed grade of the kit overrides some of its settings
GRADE ?=
GRADE_CONFIG = $(if $(GRADE),flow/$(KIT)/$(GRADE).mk)
ifneq ($(GRADE),)
include $(GRADE_CONFIG)
endif

export KIT THREADS HB2_TAPS
export TOP = raisin_dec
export SDC_FILE = constraints/raisin_dec.sdc
export RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# Synchronizer stages, which stay out of the scan chains
export SCAN_EXCLUDE = adc_reset.* apb_reset.* cfg_reset.* crossings.*_sync.*

BUILD ?= build/$(KIT)
LEVEL ?= dec_$(KIT)
# The starting utilization that the floorplan check allows, the placed
# utilization, and the most that a region may hold as planned, placed and at
# the end
START_UTILIZATION ?= 0.57 0.60
PLACED_UTILIZATION ?= 0.55 0.70
PLANNED_REGION_UTILIZATION ?= 0.65
FINAL_REGION_UTILIZATION ?= 0.75
LOGS = $(BUILD)/logs
INPUTS = $(BUILD)/inputs
export REPORT_DIR = $(BUILD)/reports
export SYNTH_DIR = $(BUILD)/synth$(if $(HB2_TAPS),_taps$(HB2_TAPS))
export FINAL_DIR = $(BUILD)/final
NETLIST = $(SYNTH_DIR)/$(TOP).v
FINAL = $(FINAL_DIR)/$(TOP)
CONSTRAINTS = $(wildcard constraints/*.sdc)
TOOL_FILES = tools/tools.mk $(wildcard tools/hooks/*.tcl)
LAYOUT_INPUTS = flow/load.tcl flow/$(KIT)/config.mk $(GRADE_CONFIG) $(CONSTRAINTS) $(TOOL_FILES)
SETTINGS = KIT=$(KIT) HB2_TAPS=$(HB2_TAPS) SCAN_EXCLUDE=$(SCAN_EXCLUDE)

# Leakage recovery runs where the kit has threshold flavours to trade.
ROUTED = $(if $(VT_SUFFIXES),recover,eco)
CORNERS = slow typical fast
VIEWS = $(FINAL).lef $(FINAL).spef $(FINAL).sdc $(FINAL).v $(foreach corner,$(CORNERS),$(FINAL)_$(corner).lib)

.PHONY: pictures synth floorplan grid scan global-place stitch detail-place place cts global-route \
  detail-route eco recover fill final views gds layouts early-signoff layout-picture \
  density-report density-report-bad layout-check layout-check-bad layout-check-bad-reference layout-check-bad-order region-table region-doc equivalence clean-layout script global_place detail_place global_route detail_route check FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
grid: $(BUILD)/grid.odb
scan: $(BUILD)/scan.odb
global-place: $(BUILD)/global_place.odb
stitch: $(BUILD)/stitch.odb
detail-place: $(BUILD)/detail_place.odb
place: detail-place layout-check layout-picture
cts: $(BUILD)/cts.odb
global-route: $(BUILD)/global_route.odb
detail-route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
POWER_REPORTS = $(REPORT_DIR)/power_eco_typical.txt $(REPORT_DIR)/power_recover_typical.txt
recover: $(BUILD)/recover.odb $(POWER_REPORTS)
fill: $(BUILD)/fill.odb
views: $(VIEWS)
gds: $(FINAL).gds
final: $(FINAL).odb views gds $(BUILD)/final.png $(REPORT_DIR)/regions.txt $(if $(VT_SUFFIXES),$(POWER_REPORTS))

# The stage names as the databases spell them, and the check under its short name
global_place: global-place
detail_place: detail-place
global_route: global-route
detail_route: detail-route
check: layout-check

# Both kits, two jobs side by side
layouts:
	$(MAKE) -f mk/flow.mk KIT=asap7 final & asap7=$$!; \
	$(MAKE) -f mk/flow.mk KIT=ihp final & ihp=$$!; \
	wait $$asap7; asap7_status=$$?; \
	wait $$ihp; ihp_status=$$?; \
	test $$asap7_status -eq 0 -a $$ihp_status -eq 0

# Input hashes
# A hash file is rewritten only when the content of its inputs changed, and
# each stage depends on its hash file alone.
# Synthesis takes only its own settings from the kit's file.
SYNTH_SETTINGS = $(SETTINGS) $(foreach name,SLOW_LIB_FILES TECH_LEF CELL_LEFS SYNTH_DONT_USE TIE_HIGH TIE_LOW,$(name)=$($(name)))
$(INPUTS)/synth.sha256: $(RTL_FILES) $(CONSTRAINTS) $(GRADE_CONFIG) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@python3 flow/hash_inputs.py $@ '$(SYNTH_SETTINGS)' $(filter-out FORCE,$^)

$(NETLIST): $(INPUTS)/synth.sha256
	@mkdir -p $(LOGS) $(SYNTH_DIR)
	$(SYNTHESIS) > $(LOGS)/$(notdir $(SYNTH_DIR)).log 2>&1 || { tail -30 $(LOGS)/$(notdir $(SYNTH_DIR)).log; exit 1; }

# One rule a stage: name, input database, output database, more inputs, environment
define stage
$(INPUTS)/$(1).sha256: $(2) flow/$(1).tcl $(4) $(LAYOUT_INPUTS) FORCE
	@mkdir -p $$(@D)
	@python3 flow/hash_inputs.py $$@ '$(SETTINGS)' $$(filter-out FORCE,$$^)

$(3): $(INPUTS)/$(1).sha256
	@mkdir -p $(LOGS) $(REPORT_DIR) $$(@D)
	$(5) STAGE_IN=$(2) STAGE_OUT=$$(basename $$@) $(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef
TREE = CLOCK_TREE_BUILT=1
$(eval $(call stage,floorplan,$(NETLIST),$(BUILD)/floorplan.odb,$(FLOORPLAN_REFERENCE_DEF) $(PIN_ORDER_REFERENCE_DEF) flow/spares.tcl))
$(eval $(call stage,grid,$(BUILD)/floorplan.odb,$(BUILD)/grid.odb))
$(eval $(call stage,scan,$(BUILD)/grid.odb,$(BUILD)/scan.odb))
$(eval $(call stage,global_place,$(BUILD)/scan.odb,$(BUILD)/global_place.odb))
$(eval $(call stage,stitch,$(BUILD)/global_place.odb,$(BUILD)/stitch.odb,flow/scan_chains.tcl))
$(eval $(call stage,detail_place,$(BUILD)/stitch.odb,$(BUILD)/detail_place.odb))
$(eval $(call stage,cts,$(BUILD)/detail_place.odb,$(BUILD)/cts.odb,flow/clock_structure.tcl flow/clock_balance.tcl))
$(eval $(call stage,global_route,$(BUILD)/cts.odb,$(BUILD)/global_route.odb,,$(TREE)))
$(eval $(call stage,detail_route,$(BUILD)/global_route.odb,$(BUILD)/detail_route.odb,,$(TREE)))
$(eval $(call stage,eco,$(BUILD)/detail_route.odb,$(BUILD)/eco.odb,,$(TREE)))
$(eval $(call stage,recover,$(BUILD)/eco.odb,$(BUILD)/recover.odb,,$(TREE)))
$(eval $(call stage,fill,$(BUILD)/$(ROUTED).odb,$(BUILD)/fill.odb,,$(TREE)))
$(eval $(call stage,final,$(BUILD)/fill.odb,$(FINAL).odb,flow/scan_chains.tcl,$(TREE)))

$(FINAL).def $(FINAL).v $(FINAL).lef $(FINAL).spef $(FINAL).sdc: $(FINAL).odb

# Timing views, one session a corner, from the final constraints less the
# port drivers. These rules and those below follow content too.
$(eval $(call gate,$(INPUTS),views_sdc,$(FINAL).sdc,$(SETTINGS)))
$(FINAL)_views.sdc: $(INPUTS)/views_sdc.sha256
	grep -v '^set_driving_cell' $(FINAL).sdc > $@

define timing_view
$(call gate,$(INPUTS),view_$(1),$(FINAL).odb $(FINAL).spef $(FINAL)_views.sdc flow/timing_view.tcl,$(SETTINGS))
$(FINAL)_$(1).lib: $(INPUTS)/view_$(1).sha256
	VIEW_LIB_FILES='$(2)' VIEW_CORNER=$(1) VIEW_DB=$(FINAL).odb VIEW_SDC=$(FINAL)_views.sdc \
	VIEW_SPEF=$(FINAL).spef VIEW_OUT=$$@ $(LAYOUT) flow/timing_view.tcl > $(LOGS)/view_$(1).log 2>&1 \
	  || { tail -30 $(LOGS)/view_$(1).log; exit 1; }
endef
$(eval $(call timing_view,slow,$(SLOW_LIB_FILES)))
$(eval $(call timing_view,typical,$(TYPICAL_LIB_FILES)))
$(eval $(call timing_view,fast,$(FAST_LIB_FILES)))

# GDS, the cells' layouts merged under the routed DEF by the stock flow's
# script. The technology file finds its LEFs relative to the DEF.
$(eval $(call gate,$(INPUTS),klayout_lyt,$(FINAL).def $(KLAYOUT_TECH_FILE) $(TECH_LEF) $(CELL_LEFS),$(SETTINGS)))
$(FINAL_DIR)/klayout.lyt: $(INPUTS)/klayout_lyt.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(FINAL_DIR) $(if $(GDS_LAYER_MAP),--map-files $(GDS_LAYER_MAP))

# With METAL_FILL the merged GDS is an intermediate, and the fill script
# adds the fill shapes to its top cell. An ECO names the layers it may
# redraw (FILL_LAYERS) and takes every other layer's fill from its base's
# GDS (FILL_KEEP_FROM).
MERGED_GDS = $(if $(METAL_FILL),$(FINAL)_merged.gds,$(FINAL).gds)
$(eval $(call gate,$(INPUTS),gds,$(FINAL).def $(FINAL_DIR)/klayout.lyt $(CELL_GDS),$(SETTINGS)))
$(MERGED_GDS): $(INPUTS)/gds.sha256
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL).def -rd in_files='$(CELL_GDS)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }

ifneq ($(METAL_FILL),)
FILL_LAYERS ?=
FILL_KEEP_FROM ?=
$(eval $(call gate,$(INPUTS),metal_fill,$(MERGED_GDS) flow/metal_fill.py $(FILL_KEEP_FROM),$(SETTINGS) $(FILL_LAYERS)))
$(FINAL).gds: $(INPUTS)/metal_fill.sha256
	python3 flow/metal_fill.py $(MERGED_GDS) $@ $(if $(FILL_LAYERS),--layers $(FILL_LAYERS)) \
	  $(if $(FILL_KEEP_FROM),--keep-from $(FILL_KEEP_FROM)) > $(LOGS)/metal_fill.log 2>&1 \
	  || { tail -30 $(LOGS)/metal_fill.log; exit 1; }

# Density of each layer, drawn and filled, against the kit's bounds; the
# report must fail on the GDS without fill
density-report: $(FINAL).gds scripts/density_report.py
	python3 scripts/density_report.py $(FINAL).gds > $(REPORT_DIR)/density.txt || { cat $(REPORT_DIR)/density.txt; exit 1; }
	cat $(REPORT_DIR)/density.txt
density-report-bad: $(FINAL).gds scripts/density_report.py
	! python3 scripts/density_report.py $(MERGED_GDS) > $(REPORT_DIR)/density_bad.txt 2>&1
	grep -m1 '^FAIL Metal2 global' $(REPORT_DIR)/density_bad.txt
endif

# Leakage before and after recovery, typical and slow corners
.PRECIOUS: $(INPUTS)/power_%.sha256 $(INPUTS)/picture_%.sha256
$(INPUTS)/power_%.sha256: $(BUILD)/%.odb flow/power.tcl FORCE
	@mkdir -p $(@D)
	@python3 flow/hash_inputs.py $@ '$(SETTINGS)' $(filter-out FORCE,$^)
$(REPORT_DIR)/power_%_typical.txt: $(INPUTS)/power_%.sha256
	POWER_DB=$(BUILD)/$*.odb POWER_SPEF=$(BUILD)/$*.spef POWER_OUT=$(REPORT_DIR)/power_$* \
	  $(LAYOUT) flow/power.tcl > $(LOGS)/power_$*.log 2>&1 || { tail -30 $(LOGS)/power_$*.log; exit 1; }

# The floorplan with its scan flops keeps the planned budgets. Placement sizes
# cells up and adds buffers, so the placed design may exceed them by ten points.
CHECK_LAYOUT = python3 flow/check_layout.py --lef $(CELL_LEFS) \
  --top-signal-layer $(lastword $(subst -, ,$(ROUTING_LAYERS))) \
  --plain-flops '$(SCAN_SWAP_FROM)' --scan-enable-pin $(SCAN_ENABLE_PIN) \
  --synchronizers '$(SCAN_EXCLUDE)' $(if $(FLOORPLAN_REFERENCE_DEF),--reference-def $(FLOORPLAN_REFERENCE_DEF)) \
  $(if $(PIN_ORDER_REFERENCE_DEF),--order-reference-def $(PIN_ORDER_REFERENCE_DEF)) \
  $(if $(SPARE_CLUSTERS),--spares 'spare_*' --spare-distance $(SPARE_DISTANCE))
layout-check: $(BUILD)/detail_place.odb
	$(CHECK_LAYOUT) --utilization $(START_UTILIZATION) --region-utilization $(PLANNED_REGION_UTILIZATION) $(BUILD)/scan.def
	$(CHECK_LAYOUT) --utilization $(PLACED_UTILIZATION) --region-utilization $(FINAL_REGION_UTILIZATION) $(BUILD)/detail_place.def

# Planned and final local utilization of each region; no region may end
# above FINAL_REGION_UTILIZATION.
region-table: $(REPORT_DIR)/regions.txt
$(eval $(call gate,$(INPUTS),regions,$(BUILD)/scan.def $(FINAL).def scripts/region_table.py,$(SETTINGS)))
$(REPORT_DIR)/regions.txt: $(INPUTS)/regions.sha256
	python3 scripts/region_table.py $(BUILD)/scan.def $(FINAL).def --lef $(CELL_LEFS) --most $(FINAL_REGION_UTILIZATION) \
	  --rst $(REPORT_DIR)/regions.rst --title '$(KIT_NAME): local utilization by region' \
	  > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# The region table of doc/implementation.rst
region-doc: $(REPORT_DIR)/regions.txt
	cp $(REPORT_DIR)/regions.rst doc/generated/regions_$(KIT).rst

# The check must fail on a die of 4.5:1: the placed DEF with its die cut
# short in x, everything else as placed.
layout-check-bad: $(BUILD)/detail_place.odb
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()); \
	  short = f"DIEAREA ( {x0} {y0} ) ( {x0 + int(4.5 * (y1 - y0))} {y1} )"; \
	  open(sys.argv[2], "w").write(re.sub(r"DIEAREA [^;]*", short + " ", text, count=1))' \
	  $(BUILD)/detail_place.def $(BUILD)/bad_aspect.def
	! $(CHECK_LAYOUT) --utilization $(PLACED_UTILIZATION) --region-utilization $(FINAL_REGION_UTILIZATION) $(BUILD)/bad_aspect.def > $(BUILD)/bad_aspect.log 2>&1
	grep 'FAIL the die is 4.500 times as wide as high' $(BUILD)/bad_aspect.log

# With a reference layout, the check must also fail on a pin that moved: the
# placed DEF with mod_valid one track step east.
layout-check-bad-reference: $(BUILD)/detail_place.odb
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(- mod_valid \+ NET mod_valid .*?PLACED \( )(\d+)", lambda found: found.group(1) + str(int(found.group(2)) + 144), text, count=1, flags=re.S); \
	  assert moved != text; open(sys.argv[2], "w").write(moved)' $(BUILD)/detail_place.def $(BUILD)/bad_pin.def
	! $(CHECK_LAYOUT) --utilization $(PLACED_UTILIZATION) --region-utilization $(FINAL_REGION_UTILIZATION) $(BUILD)/bad_pin.def > $(BUILD)/bad_pin.log 2>&1
	grep 'FAIL pin mod_valid is LAYER' $(BUILD)/bad_pin.log

# With an order reference, the check must fail on two west pins whose places
# are swapped: the placed DEF with pclk and presetn exchanged.
layout-check-bad-order: $(BUILD)/detail_place.odb
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  places = {name: re.search(r"- " + name + r" \+ NET " + name + r" .*?PLACED \( -?\d+ -?\d+ \)", text, re.S) for name in ("pclk", "presetn")}; \
	  spot = {name: re.search(r"PLACED \( -?\d+ -?\d+ \)", found.group(0)).group(0) for name, found in places.items()}; \
	  assert spot["pclk"] != spot["presetn"]; \
	  swapped = {name: found.group(0).replace(spot[name], spot["presetn" if name == "pclk" else "pclk"]) for name, found in places.items()}; \
	  text = text.replace(places["pclk"].group(0), swapped["pclk"]).replace(places["presetn"].group(0), swapped["presetn"]); \
	  open(sys.argv[2], "w").write(text)' $(BUILD)/detail_place.def $(BUILD)/bad_order.def
	! $(CHECK_LAYOUT) --utilization $(PLACED_UTILIZATION) --region-utilization $(FINAL_REGION_UTILIZATION) $(BUILD)/bad_order.def > $(BUILD)/bad_order.log 2>&1
	grep "FAIL the west edge's pins leave the reference's order" $(BUILD)/bad_order.log

layout-picture: $(BUILD)/detail_place.png
$(INPUTS)/picture_%.sha256: $(BUILD)/%.odb flow/picture.tcl FORCE
	@mkdir -p $(@D)
	@python3 flow/hash_inputs.py $@ '$(SETTINGS)' $(filter-out FORCE,$^)
$(BUILD)/%.png: $(INPUTS)/picture_%.sha256
	IMAGE_IN=$(BUILD)/$*.def IMAGE_OUT=$@ IMAGE_WIDTH=680 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(LOGS)/$*_picture.log 2>&1
$(eval $(call gate,$(INPUTS),picture_final,$(FINAL).def flow/picture.tcl,$(SETTINGS)))
$(BUILD)/final.png: $(INPUTS)/picture_final.sha256
	IMAGE_IN=$(FINAL).def IMAGE_OUT=$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(LOGS)/final_picture.log 2>&1

# The pictures kept with the run records
pictures: $(BUILD)/detail_place.png $(BUILD)/final.png
	cp $(BUILD)/detail_place.png runs/$(KIT)_placed.png
	cp $(BUILD)/final.png runs/$(KIT)_final.png

early-signoff: $(BUILD)/detail_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/detail_place.def --out build/signoff_early/$(LEVEL)

equivalence: $(NETLIST)
	$(EQUIVALENCE) $(NETLIST) $(SYNTH_DIR)/equivalence

clean-layout:
	rm -rf $(INPUTS) $(FINAL_DIR) $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.spef

# Any script on a stage's database with the kit's settings, for a look:
#   make -f mk/flow.mk KIT=asap7 script SCRIPT=my.tcl STAGE=cts
script:
	$(if $(filter detail_route eco recover fill final global_route,$(STAGE)),$(TREE)) \
	STAGE_IN=$(BUILD)/$(STAGE).odb STAGE_OUT=$(or $(OUT),$(BUILD)/scratch) $(LAYOUT) $(SCRIPT)
