# Raisin-DEC top-level targets; per-kit work goes to the make fragments in mk/
KITS = asap7 ihp
THREADS ?= 4

.PHONY: test model-test cases coefs sim place final eco grade eco2 compact signoff checks eco-checks grade-checks eco2-checks \
  compact-checks compact-pictures ihp-spares ihp-spares-checks ihp-eco2 ihp-eco2-checks eco3 eco3-checks eco3-pictures \
  eco4 eco4-checks eco4-pictures

# What CI runs
test:
	scripts/run_tests.sh

model-test cases coefs:
	$(MAKE) -f mk/model.mk $@

sim:
	for kit in $(KITS); do $(MAKE) -f mk/sim.mk sim-all KIT=$$kit || exit 1; done

place:
	for kit in $(KITS); do $(MAKE) -f mk/flow.mk KIT=$$kit THREADS=$(THREADS) place || exit 1; done

final:
	$(MAKE) -f mk/flow.mk THREADS=$(THREADS) layouts

# Own checks on the final layouts, the hand-off views read back, and the
# power of the sustained workload
checks:
	for kit in $(KITS); do \
	  $(MAKE) -f mk/checks.mk KIT=$$kit scan-sim x-check clock-report layout-report || exit 1; \
	  $(MAKE) -f mk/flow.mk KIT=$$kit region-table || exit 1; \
	  $(MAKE) -f mk/handoff.mk KIT=$$kit handoff-check handoff-check-bad || exit 1; \
	  $(MAKE) -f mk/power.mk KIT=$$kit workload-power || exit 1; \
	done

# ECO 1 on the release 1.2 layouts, both kits side by side
eco: final
	$(MAKE) -f mk/eco.mk src
	$(MAKE) -f mk/eco.mk KIT=asap7 THREADS=$(THREADS) final & asap7=$$!; \
	$(MAKE) -f mk/eco.mk KIT=ihp THREADS=$(THREADS) final & ihp=$$!; \
	wait $$asap7; asap7_status=$$?; \
	wait $$ihp; ihp_status=$$?; \
	test $$asap7_status -eq 0 -a $$ihp_status -eq 0

eco-checks:
	for kit in $(KITS); do $(MAKE) -f mk/eco.mk KIT=$$kit checks || exit 1; done

# The ASAP7 1.4 GHz grade: ECO 1's function hardened again from synthesis at
# 714.2 ps, in the 1.2 GHz grade's floorplan
GRADE_LEVEL = asap7_1400mhz
GRADE_BUILD = build/$(GRADE_LEVEL)
GRADE_VARS = KIT=asap7 GRADE=1400mhz THREADS=$(THREADS)
grade:
	$(MAKE) -f mk/flow.mk KIT=asap7 THREADS=$(THREADS) floorplan
	$(MAKE) -f mk/grade.mk src
	$(MAKE) -f mk/flow.mk $(GRADE_VARS) final

# The grade's bench runs on its own cases, with pclk at 4.95 ns: at 5 ns the
# pclk edges stay within a tenth of a clk_adc period of the clk_adc edges for
# hundreds of cycles, where the model cannot place the cases' events.
GRADE_CASES = build/$(GRADE_LEVEL)/src/tests/cases
GRADE_BENCH = BENCH_ARGS=+cases=$(GRADE_CASES) pclk_ns=4.95 CASE=$(GRADE_CASES)/workload

# Its own checks, and its abstract against the 1.2 GHz grade's
grade-checks:
	$(MAKE) -f mk/checks.mk $(GRADE_VARS) BUILD=$(GRADE_BUILD) CHECKS=build/checks/$(GRADE_LEVEL) \
	  CLOCK_ACTIVITY=build/power/$(GRADE_LEVEL)/workload.saif WORK=build/power/$(GRADE_LEVEL) $(GRADE_BENCH) \
	  scan-sim x-check clock-report layout-report spare-report
	$(MAKE) -f mk/flow.mk $(GRADE_VARS) region-table
	$(MAKE) -f mk/handoff.mk $(GRADE_VARS) FINAL=$(GRADE_BUILD)/final/raisin_dec WORK=build/handoff/$(GRADE_LEVEL) \
	  handoff-check handoff-check-bad
	python3 scripts/lef_compare.py build/eco1/asap7/final/raisin_dec.lef $(GRADE_BUILD)/final/raisin_dec.lef
	$(MAKE) -f mk/power.mk $(GRADE_VARS) BUILD=$(GRADE_BUILD) WORK=build/power/$(GRADE_LEVEL) $(GRADE_BENCH) \
	  workload-power

# ECO 2 in metal alone on the grade's base with its spares
eco2: grade
	$(MAKE) -f mk/eco2.mk THREADS=$(THREADS) src synth final

eco2-checks:
	$(MAKE) -f mk/eco2.mk THREADS=$(THREADS) checks

# The compact ASAP7 derivative at 1.2 GHz: ECO 2's function on release 1.3's,
# from synthesis in a smaller strip with spare cells, keeping release 1.3's
# pin order
COMPACT_LEVEL = asap7_compact
COMPACT_BUILD = build/$(COMPACT_LEVEL)
COMPACT_VARS = KIT=asap7 GRADE=compact THREADS=$(THREADS)
compact:
	$(MAKE) -f mk/flow.mk KIT=asap7 THREADS=$(THREADS) floorplan
	$(MAKE) -f mk/compact.mk src
	$(MAKE) -f mk/flow.mk $(COMPACT_VARS) final

COMPACT_CASES = $(COMPACT_BUILD)/src/tests/cases
COMPACT_BENCH = BENCH_ARGS=+cases=$(COMPACT_CASES) pclk_ns=5.0 CASE=$(COMPACT_CASES)/workload

# Its own checks, and its abstract against release 1.3's 1.2 GHz abstract:
# the same pins, layers, edges and order, another outline
compact-checks: eco
	$(MAKE) -f mk/checks.mk $(COMPACT_VARS) BUILD=$(COMPACT_BUILD) CHECKS=build/checks/$(COMPACT_LEVEL) \
	  CLOCK_ACTIVITY=build/power/$(COMPACT_LEVEL)/workload.saif WORK=build/power/$(COMPACT_LEVEL) $(COMPACT_BENCH) \
	  scan-sim x-check clock-report layout-report spare-report
	$(MAKE) -f mk/flow.mk $(COMPACT_VARS) region-table
	$(MAKE) -f mk/handoff.mk $(COMPACT_VARS) FINAL=$(COMPACT_BUILD)/final/raisin_dec WORK=build/handoff/$(COMPACT_LEVEL) \
	  handoff-check handoff-check-bad
	python3 scripts/lef_compare.py --order build/eco1/asap7/final/raisin_dec.lef $(COMPACT_BUILD)/final/raisin_dec.lef
	python3 scripts/lef_order_bad.py build/eco1/asap7/final/raisin_dec.lef $(COMPACT_BUILD)/final/raisin_dec.lef
	$(MAKE) -f mk/power.mk $(COMPACT_VARS) BUILD=$(COMPACT_BUILD) WORK=build/power/$(COMPACT_LEVEL) $(COMPACT_BENCH) \
	  workload-power

# Pictures kept with the run records: the layout, and the global routes'
# congestion over the placement that enters routing
CONGESTION_PITCHES = M2=0.039H M3=0.036V M4=0.048H M5=0.048V M6=0.064H M7=0.064V
compact-pictures:
	$(MAKE) -f mk/flow.mk $(COMPACT_VARS) script SCRIPT=scripts/congestion_guides.tcl STAGE=cts \
	  GUIDES_OUT=$(COMPACT_BUILD)/cts.guide > $(COMPACT_BUILD)/logs/guides.log 2>&1
	python3 scripts/congestion_map.py $(COMPACT_BUILD)/cts.guide $(COMPACT_BUILD)/cts.def \
	  runs/asap7_compact_congestion.png --pitch $(CONGESTION_PITCHES)
	cp $(COMPACT_BUILD)/final.png runs/asap7_compact_final.png

# The second IHP base: ECO 1's function from synthesis in release 1.2's
# outline and pins, with spare cells and metal fill
IHP_SPARES_LEVEL = ihp_spares
IHP_SPARES_BUILD = build/$(IHP_SPARES_LEVEL)
IHP_SPARES_VARS = KIT=ihp GRADE=spares THREADS=$(THREADS)
ihp-spares:
	$(MAKE) -f mk/flow.mk KIT=ihp THREADS=$(THREADS) floorplan
	$(MAKE) -f mk/ihp_spares.mk src
	$(MAKE) -f mk/flow.mk $(IHP_SPARES_VARS) final

IHP_SPARES_CASES = $(IHP_SPARES_BUILD)/src/tests/cases
IHP_SPARES_BENCH = BENCH_ARGS=+cases=$(IHP_SPARES_CASES) CASE=$(IHP_SPARES_CASES)/workload

# Its own checks, its abstract against release 1.3's IHP abstract (the same
# outline, pins, layers and places), and its density with and without fill
ihp-spares-checks: eco
	$(MAKE) -f mk/checks.mk $(IHP_SPARES_VARS) BUILD=$(IHP_SPARES_BUILD) CHECKS=build/checks/$(IHP_SPARES_LEVEL) \
	  CLOCK_ACTIVITY=build/power/$(IHP_SPARES_LEVEL)/workload.saif WORK=build/power/$(IHP_SPARES_LEVEL) $(IHP_SPARES_BENCH) \
	  scan-sim x-check clock-report clock-leaves clock-leaves-bad layout-report spare-report
	$(MAKE) -f mk/flow.mk $(IHP_SPARES_VARS) region-table density-report density-report-bad
	$(MAKE) -f mk/handoff.mk $(IHP_SPARES_VARS) FINAL=$(IHP_SPARES_BUILD)/final/raisin_dec WORK=build/handoff/$(IHP_SPARES_LEVEL) \
	  handoff-check handoff-check-bad
	python3 scripts/lef_compare.py build/eco1/ihp/final/raisin_dec.lef $(IHP_SPARES_BUILD)/final/raisin_dec.lef
	! python3 scripts/lef_compare.py build/eco1/ihp/final/raisin_dec.lef build/handoff/$(IHP_SPARES_LEVEL)/bad/moved_pin.lef
	$(MAKE) -f mk/power.mk $(IHP_SPARES_VARS) BUILD=$(IHP_SPARES_BUILD) WORK=build/power/$(IHP_SPARES_LEVEL) $(IHP_SPARES_BENCH) \
	  workload-power

# ECO 2 in metal alone on the second IHP base
ihp-eco2: ihp-spares
	$(MAKE) -f mk/ihp_eco2.mk THREADS=$(THREADS) synth final

ihp-eco2-checks:
	$(MAKE) -f mk/ihp_eco2.mk THREADS=$(THREADS) checks

# ECO 3 on each product's latest layout: the 1.2 GHz block's ECO 1, the
# 1.4 GHz grade's ECO 2, the compact derivative and ECO 2 of the second IHP
# base. The base layouts come first, since the ECOs start from them.
ECO3_PRODUCTS = asap7 asap7_1400mhz asap7_compact ihp_spares
eco3: eco eco2 compact ihp-eco2
	for product in $(ECO3_PRODUCTS); do \
	  $(MAKE) -f mk/eco3.mk PRODUCT=$$product THREADS=$(THREADS) src synth final || exit 1; \
	done

eco3-checks:
	for product in $(ECO3_PRODUCTS); do $(MAKE) -f mk/eco3.mk PRODUCT=$$product THREADS=$(THREADS) checks || exit 1; done

eco3-pictures:
	for product in $(ECO3_PRODUCTS); do $(MAKE) -f mk/eco3.mk PRODUCT=$$product pictures || exit 1; done

# ECO 4 on each product's ECO 3 layout
eco4: eco3
	for product in $(ECO3_PRODUCTS); do \
	  $(MAKE) -f mk/eco4.mk PRODUCT=$$product THREADS=$(THREADS) src synth final || exit 1; \
	done

eco4-checks:
	for product in $(ECO3_PRODUCTS); do \
	  $(MAKE) -f mk/eco4.mk PRODUCT=$$product THREADS=$(THREADS) checks || exit 1; \
	  $(MAKE) -f mk/eco4_tests.mk PRODUCT=$$product late-presetn late-presetn-eco3 late-presetn-mutant || exit 1; \
	done

eco4-pictures:
	for product in $(ECO3_PRODUCTS); do $(MAKE) -f mk/eco4.mk PRODUCT=$$product pictures || exit 1; done

# Every level from a clean checkout to GDS, all four ECOs, the 1.4 GHz
# grade, the compact derivative and the second IHP base included, then
# sign-off and the own checks. The release levels are compared with their
# record, which shows that the rebuilt start of each ECO is the layout it was
# made on. One whole sign-off runs at a time.
signoff: final eco grade eco2 compact ihp-eco2 eco3 eco4
	status=0; \
	for level in $(foreach kit,$(KITS),dec_$(kit)) $(foreach kit,$(KITS),dec_$(kit)_eco1) dec_$(GRADE_LEVEL) \
	  dec_$(GRADE_LEVEL)_eco2 dec_$(COMPACT_LEVEL) dec_$(IHP_SPARES_LEVEL) dec_$(IHP_SPARES_LEVEL)_eco2 \
	  $(foreach product,$(ECO3_PRODUCTS),dec_$(product)_eco3) $(foreach product,$(ECO3_PRODUCTS),dec_$(product)_eco4); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) grade-checks || status=1; \
	$(MAKE) eco2-checks || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) ihp-spares-checks || status=1; \
	$(MAKE) ihp-eco2-checks || status=1; \
	$(MAKE) eco3-checks || status=1; \
	$(MAKE) eco4-checks || status=1; \
	exit $$status

SIGNOFF_JOBS ?= 8
