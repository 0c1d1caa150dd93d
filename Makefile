# Sailingship-CE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/sailingship_ce.mk

export NUM_THREADS = 8
export BUILD_DIR = build/$(DESIGN)
export FUNC_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SIGNOFF_CONFIG = signoff/$(DESIGN).toml
BENCH_CHECKS = lock,design,bench,coverage,mutants
OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
STAGE_DEPS = flow/setup.tcl flow/sailingship_ce.mk
LOGS = $(BUILD_DIR)/logs

# Time every step, so that its cost shows in the log
define timed
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@echo "== $(1) started $$(date +%T)"
	@start=$$(date +%s); status=0; $(2) || status=$$?; \
	echo "== $(1) took $$(( $$(date +%s) - start )) s, status $$status" | tee -a $(LOGS)/times.txt; \
	exit $$status
endef

.PHONY: cases all synth floorplan scan pdn place ci-flow check-floorplan early bench image spare-image ci clean

all: place

synth: $(BUILD_DIR)/synth/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb

# Synthesis
$(BUILD_DIR)/synth/synth.v: $(RTL_FILES) design.json flow/synth.tcl flow/sailingship_ce.mk
	@mkdir -p $(BUILD_DIR)/synth
	$(call timed,synth,yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl)

# Stages in OpenROAD, each from the database of the one before
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth/synth.v $(FUNC_SDC)
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/scan.odb
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb $(FUNC_SDC)

$(BUILD_DIR)/%.odb: flow/%.tcl $(STAGE_DEPS)
	$(call timed,$*,$(OPENROAD) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log)

# Scan chains, stitched on the placed design
.PHONY: stitch check-scan
stitch: $(BUILD_DIR)/stitch.odb
ci-flow: stitch

$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/place.odb $(SHIFT_SDC)

# Shift every chain through the stitched netlist
check-scan:
	$(call timed,check-scan,scripts/scan_shift $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) \
		$(if $(SCAN_REPORT),--report $(SCAN_REPORT)) 2>&1 | tee $(LOGS)/check_scan.log)

# Clock tree, routing and the final database
# The tree starts from the stitched scan chains once that stage exists.
export CTS_INPUT = $(if $(wildcard flow/stitch.tcl),stitch,place)
.PHONY: cts route eco final gds views signoff signoff-run own-checks
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final/final.odb
gds: $(BUILD_DIR)/final/final.gds

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/$(CTS_INPUT).odb $(FUNC_SDC)
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb

# Metal-only ECOs of the releases
# Release 1.2 starts from the base's final database and release 1.3 from release 1.2's. Each takes its
# change from eco/ and builds in a folder of its own, where the final, GDS and view steps run as for the
# base. The touched nets are routed in a scratch session with every other net held, and their wiring is
# spliced into the patched database. The change list that the patch step writes must equal the
# committed one.
MAIN_DIR = build/$(DESIGN)
export ECO_DIR = build/$(DESIGN)-eco
export SATURATION_DIR = build/$(DESIGN)-eco-saturation
ECO_SCRIPTS = flow/metal_eco.sh flow/metal_eco.tcl flow/eco_route.py flow/eco_wiring.py

ifeq ($(BUILD_DIR),$(SATURATION_DIR))
export BASE_DIR = $(ECO_DIR)
export ECO_CHANGE = eco/saturation.tcl
export SCAN_CHAINS_IN = $(MAIN_DIR)/reports/scan_chains.txt
ECO_CHANGE_LIST = eco/saturation.changes
ECO_INPUTS = eco/saturation.blocked
# The violations against held nets stop falling after six to eight iterations, and the round then frees them
export ECO_ROUTE_ITERATIONS = 10
else
export BASE_DIR = $(MAIN_DIR)
export ECO_CHANGE = eco/release_1_2.tcl
ECO_CHANGE_LIST = eco/release_1_2.changes
endif

ifneq ($(filter $(BUILD_DIR),$(ECO_DIR) $(SATURATION_DIR)),)
$(BUILD_DIR)/eco.odb: $(BASE_DIR)/final/final.odb $(BASE_DIR)/views/$(DESIGN)_slow.spef $(ECO_SCRIPTS) $(ECO_CHANGE) \
		$(ECO_INPUTS) $(ECO_CHANGE_LIST) $(STAGE_DEPS)
	$(call timed,metal-eco,flow/metal_eco.sh 2>&1 | tee $(LOGS)/metal_eco.log)
	$(MAKE) --no-print-directory check-change-list
else
# ECO on the routed database, after listing the hold misses of scan shift in a session of their own,
# and the hold misses left on its routed wires padded in another
export ECO_SHIFT_LIST = $(BUILD_DIR)/reports/eco_shift_hold.txt
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb flow/eco.tcl flow/eco_hold.sh flow/eco_hold.tcl flow/eco_route.py flow/eco_wiring.py \
		$(STAGE_DEPS) $(SHIFT_SDC)
	$(call timed,eco-shift,ECO_STEP=shift $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_shift.log)
	$(call timed,eco,ECO_STEP=repair $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log)
	$(call timed,eco-hold,flow/eco_hold.sh 2>&1 | tee $(LOGS)/eco_hold.log)
endif

# Compare the change list that the ECO stage wrote with the committed one, or take a new one after a
# change of eco/ or of the database that the stage starts from
.PHONY: change-list check-change-list
check-change-list:
	@diff -u $(ECO_CHANGE_LIST) $(BUILD_DIR)/reports/change_list.txt \
		|| { echo "metal-eco: FAIL the change list differs from $(ECO_CHANGE_LIST)"; exit 1; }
	@echo "metal-eco: PASS the change list equals $(ECO_CHANGE_LIST)"

change-list:
	cp $(BUILD_DIR)/reports/change_list.txt $(ECO_CHANGE_LIST)

.PHONY: metal-eco metal-eco-saturation saturation-source check-eco-wiring
metal-eco:
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) gds views

# Release 1.3 sources
# The patches of eco/saturation/ go onto a copy of the RTL, model, bench and cases, whose design.json
# names the copy. The run root beside it holds that design.json with the project's paths, links to the
# copy and to everything else of the project, so that the own checks that simulate run on release 1.3
# from there.
SATURATION_SOURCE = $(SATURATION_DIR)/source
SATURATION_ROOT = $(SATURATION_DIR)/root
SATURATION_INPUTS = $(wildcard eco/saturation/*) $(RTL_FILES) design.json $(wildcard model/*.py tb/* tests/cases/*)

saturation-source: $(SATURATION_SOURCE)/design.json

$(SATURATION_SOURCE)/design.json: $(SATURATION_INPUTS)
	$(call timed,saturation-source,eco/saturation/source.sh $(SATURATION_SOURCE))
	flow/saturation_root.sh $(SATURATION_SOURCE) $(SATURATION_ROOT)

metal-eco-saturation: saturation-source
	$(MAKE) --no-print-directory BUILD_DIR=$(SATURATION_DIR) \
		RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(SATURATION_SOURCE)/design.json"))["files"]))')" \
		synth gds views clock-sinks

# Arrival and hold at every sink of each rerouted clock net, before and after the ECO
.PHONY: clock-sinks
clock-sinks:
	$(call timed,clock-sinks,for layout in $(BASE_DIR) $(BUILD_DIR); do \
		SINKS_LAYOUT=$$layout $(OPENROAD) flow/eco_clock_sinks.tcl || exit 1; done 2>&1 | tee $(LOGS)/clock_sinks.log)

# Compare every net that the ECO did not touch with the layout it started from
check-eco-wiring:
	$(call timed,check-eco-wiring,openroad -python -exit flow/eco_wiring.py compare \
		$(BUILD_DIR)/final/final.odb 2>&1 | tee $(LOGS)/check_eco_wiring.log)

# Final database, netlist, SDC, LEF and SPEF at each corner
$(BUILD_DIR)/final/final.odb: $(BUILD_DIR)/eco.odb flow/final.tcl $(STAGE_DEPS)
	$(call timed,final,$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log)

# Stream the GDS from the DEF with the kit's layer map
# KLayout reads the LEFs relative to the DEF's folder, so the technology file is written there.
KIT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)
KIT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(BUILD_DIR)/final/final.gds: $(BUILD_DIR)/final/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(BUILD_DIR)/final/klayout.lyt --lef-files $(KIT_LEFS) \
		--reference-dir $(BUILD_DIR)/final --map-files $(LAYER_MAP)
	$(call timed,gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
		-rd in_def=$(BUILD_DIR)/final/final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(BUILD_DIR)/final/klayout.lyt -rd layer_map=$(LAYER_MAP) \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log)

# Hand-off views
# final.tcl writes the netlist and the SPEFs with the database, and a raw abstract between them,
# which looks newer than the database. The LEF therefore follows the typical SPEF, the last file
# that final.tcl writes, so that it is written again after every final run.
VIEWS = $(BUILD_DIR)/views
FINAL_VIEWS = $(VIEWS)/$(DESIGN).v $(foreach corner,slow typ fast,$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_FILES = $(VIEWS)/$(DESIGN).lef $(foreach mode,func shift,$(VIEWS)/$(DESIGN)_$(mode).sdc) \
	$(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

views: $(BUILD_DIR)/final/final.gds $(FINAL_VIEWS) $(VIEW_FILES)

$(FINAL_VIEWS): $(BUILD_DIR)/final/final.odb
	@test -s $@ || { echo "views: $@ is missing, and only make final writes it"; exit 1; }

$(VIEWS)/$(DESIGN).lef: $(BUILD_DIR)/final/final.odb $(VIEWS)/$(DESIGN)_typ.spef flow/views.tcl $(STAGE_DEPS)
	$(call timed,view-lef,VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/view_lef.log)

$(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc $(BUILD_DIR)/final/final.odb $(FINAL_VIEWS) flow/views.tcl $(STAGE_DEPS)
	$(call timed,view-$*,VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/view_$*.log)

# Liberty models, one corner per session
$(VIEWS)/$(DESIGN)_%.lib: $(BUILD_DIR)/final/final.odb $(VIEWS)/$(DESIGN)_%.spef flow/views.tcl $(STAGE_DEPS)
	$(call timed,view-$*,CORNERS=$* VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/view_$*.log)

# Copy the built abstract and timing models into views/, where the sign-off compares them with a rebuild
# The hand-off views come from the release 1.3 layout (make views-commit BUILD_DIR=$(SATURATION_DIR)).
.PHONY: views-commit
views-commit: views
	@mkdir -p views
	cp $(VIEWS)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) views/

# Release 1.2's layout and the base keep their own models, for their own sign-off configurations
.PHONY: views-commit-release-1-2 views-commit-base
views-commit-release-1-2:
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) views
	@mkdir -p views/release_1_2
	cp $(ECO_DIR)/views/$(DESIGN).lef $(foreach corner,$(CORNERS),$(ECO_DIR)/views/$(DESIGN)_$(corner).lib) views/release_1_2/

views-commit-base: views
	@mkdir -p views/base
	cp $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) views/base/

# Pins and straps of the release 1.0 abstract, which check-floorplan holds every built LEF to
.PHONY: edge-reference
edge-reference:
	python3 scripts/abstract_edge.py --commit 1490558 views/$(DESIGN).lef -o views/release_1_0_edge.txt

# Rebuild everything from a clean tree, then sign off and run the own checks
OWN_CHECKS = $(foreach check,check-power check-clock check-gating check-reset-x check-scan check-operand-hold check-region-gates check-spares check-base,\
	$(if $(shell grep -h '^$(check):' $(MAKEFILE_LIST)),$(check)))

# The base is built first, release 1.2's ECO from it and release 1.3's from that. The three sign-off runs
# and the own checks of the three layouts then run side by side on fewer threads each, and the target
# fails if any of them fails.
signoff:
	rm -rf $(MAIN_DIR) $(ECO_DIR) $(SATURATION_DIR)
	$(MAKE) --no-print-directory gds views
	$(MAKE) --no-print-directory metal-eco
	$(MAKE) --no-print-directory metal-eco-saturation
	@status=0; \
	$(MAKE) --no-print-directory -j4 -k NUM_THREADS=4 signoff-run signoff-run-eco signoff-run-saturation \
		own-checks own-checks-eco own-checks-saturation || status=1; \
	echo "signoff: make signoff ends with status $$status"; \
	exit $$status

# The release bars apply to a configuration once none of its sign-off items is pending
# Rows keyed by a configuration's name hold its sign-off items; the other rows are the project's own
# checks, which the sign-off does not judge, so a miss listed there leaves the release bars on.
release_flag = $(if $(strip $(shell grep -s '^$(1):' signoff/pending)),,--release)

signoff-run:
	$(call timed,signoff,signoff run $(SIGNOFF_CONFIG) $(call release_flag,$(DESIGN)) -j $(NUM_THREADS) \
		> $(LOGS)/signoff.log 2>&1)
	@tail -3 $(LOGS)/signoff.log

signoff-run-eco:
	$(call timed,signoff-eco,signoff run signoff/$(DESIGN)-eco.toml $(call release_flag,$(DESIGN)-eco) -j $(NUM_THREADS) \
		> $(LOGS)/signoff_eco.log 2>&1)
	@tail -3 $(LOGS)/signoff_eco.log

signoff-run-saturation:
	$(call timed,signoff-saturation,signoff run signoff/$(DESIGN)-eco-saturation.toml \
		$(call release_flag,$(DESIGN)-eco-saturation) -j $(NUM_THREADS) > $(LOGS)/signoff_saturation.log 2>&1)
	@tail -3 $(LOGS)/signoff_saturation.log

# Gating is counted on the final netlist, where the spare flops stand on a line of their own.
own-checks:
	$(MAKE) --no-print-directory -j1 -k GATING_NETLIST=$(BUILD_DIR)/views/$(DESIGN).v check-floorplan $(OWN_CHECKS)

# Own checks of the ECO layouts
# The placed stages are the base's, because an ECO moves no cell. Scan is shifted through the ECO's final
# netlist against the chain report of the base, or the one that release 1.3's change writes, and gating
# is counted on that netlist. The untouched nets are compared with the layout that the ECO started from.
own-checks-eco:
	$(MAKE) --no-print-directory -j1 -k BUILD_DIR=$(ECO_DIR) FLOORPLAN_STAGES=$(MAIN_DIR) \
		SCAN_NETLIST=$(ECO_DIR)/views/$(DESIGN).v SCAN_REPORT=$(MAIN_DIR)/reports/scan_chains.txt \
		GATING_NETLIST=$(ECO_DIR)/views/$(DESIGN).v \
		check-floorplan check-clock check-scan check-gating check-power check-spares check-eco-wiring

# The checks that simulate run on release 1.3's RTL, bench and cases, from the run root.
own-checks-saturation:
	@status=0; \
	$(MAKE) --no-print-directory -j1 -k BUILD_DIR=$(SATURATION_DIR) FLOORPLAN_STAGES=$(MAIN_DIR) \
		SCAN_NETLIST=$(SATURATION_DIR)/views/$(DESIGN).v SCAN_REPORT=$(SATURATION_DIR)/reports/scan_chains.txt \
		GATING_NETLIST=$(SATURATION_DIR)/views/$(DESIGN).v \
		check-floorplan check-clock check-scan check-gating check-spares check-eco-wiring || status=1; \
	$(MAKE) --no-print-directory -C $(SATURATION_ROOT) -j1 -k BUILD_DIR=$(CURDIR)/$(SATURATION_DIR) \
		check-power check-reset-x check-operand-hold check-region-gates || status=1; \
	exit $$status

# Checks on the placed database
check-floorplan:
	$(call timed,check-floorplan,$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log)

early:
	$(call timed,early,signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/stitch.odb)

# Own checks of the targets that sign-off does not measure
# check-gating reads the synthesized netlist unless GATING_NETLIST names another, and check-clock
# the latest of final.odb, route.odb and cts.odb unless CLOCK_DB names one.
.PHONY: check-reset-x check-gating check-clock check-power check-operand-hold check-region-gates power-breakdown

check-reset-x:
	$(call timed,check-reset-x,scripts/check_reset_x.sh 2>&1 | tee $(LOGS)/check_reset_x.log)

check-gating:
	$(call timed,check-gating,$(OPENROAD) scripts/check_gating.tcl 2>&1 | tee $(LOGS)/check_gating.log)

check-clock:
	$(call timed,check-clock,$(OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(LOGS)/check_clock.log)

check-power:
	$(call timed,check-power,scripts/check_power.sh 2>&1 | tee $(LOGS)/check_power.log)

# Power by unit and class from the runs of check-power
power-breakdown:
	$(call timed,power-breakdown,$(OPENROAD) scripts/power_breakdown.tcl 2>&1 | tee $(LOGS)/power_breakdown.log)
	python3 scripts/power_breakdown.py $(BUILD_DIR) | tee $(BUILD_DIR)/reports/power_breakdown.txt

check-operand-hold:
	$(call timed,check-operand-hold,tb/operand_hold.sh idle partial running 2>&1 | tee $(LOGS)/check_operand_hold.log)

check-region-gates:
	$(call timed,check-region-gates,scripts/check_region_gates.sh 2>&1 | tee $(LOGS)/check_region_gates.log)

# Spare cells and the base record
# check-spares reads the final database unless SPARES_DB names another, and base-record and check-base
# read it unless BASE_DB does. BASE_RECORD_DIR lets a trial record go elsewhere than views/.
.PHONY: check-spares base-record check-base
BASE_RECORD_DIR = views

check-spares:
	$(call timed,check-spares,$(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares.log)

base-record:
	$(call timed,base-record,BASE_STEP=record BASE_RECORD_DIR=$(BASE_RECORD_DIR) $(OPENROAD) scripts/base_record.tcl 2>&1 | tee $(LOGS)/base_record.log)

check-base:
	$(call timed,check-base,BASE_STEP=check BASE_RECORD_DIR=$(BASE_RECORD_DIR) $(OPENROAD) scripts/base_record.tcl 2>&1 | tee $(LOGS)/check_base.log)

cases:
	python3 tests/cases/generate.py

bench:
	$(call timed,bench,signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench -j $(NUM_THREADS))

# The same checks of release 1.3's patched RTL, bench and cases
.PHONY: bench-saturation
bench-saturation: saturation-source
	$(call timed,bench-saturation,signoff run signoff/$(DESIGN)-eco-saturation.toml --only $(BENCH_CHECKS) \
		--out build/signoff/bench_saturation -j $(NUM_THREADS))

image:
	$(call timed,image,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | tee $(LOGS)/image.log)

spare-image:
	$(call timed,spare-image,openroad -python -exit flow/spare_image.py 2>&1 | tee $(LOGS)/spare_image.log)

ci-flow: place

# Run every step, report each failure, and fail at the end
ci:
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/times.txt
	@status=0; passed=0; failed=0; \
	for step in bench bench-saturation ci-flow early check-floorplan check-scan check-operand-hold check-region-gates; do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else echo "== $$step FAILED" | tee -a $(LOGS)/times.txt; failed=$$((failed + 1)); status=1; fi; \
	done; \
	cat $(LOGS)/times.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
