# Coypu-HCU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Settings
COEF_WIDTH ?= 16
THREADS ?= 8
SDC ?= constraints/func.sdc
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
PYTHON ?= python3
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# Folders and results
BUILD := build
FLOW ?= $(BUILD)/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
PLATFORM := $(BUILD)/platform/platform.tcl
NETLIST := $(BUILD)/synth/coypu_hcu.v
FLOORPLAN_DB := $(FLOW)/2_floorplan.odb
GLOBAL_PLACE_DB := $(FLOW)/3_1_place_gp.odb
SCAN_DB := $(FLOW)/3_2_place_scan.odb
PLACE_DB := $(FLOW)/3_place.odb
TREE_DB := $(FLOW)/4_1_cts.odb
CTS_DB := $(FLOW)/4_cts.odb
GLOBAL_ROUTE_DB := $(FLOW)/5_1_grt.odb
ROUTE_DB := $(FLOW)/5_2_route.odb
FINISH_DB := $(FLOW)/6_1_finish.odb
FINISH_GDS := $(FLOW)/6_1_finish.gds
FINAL_DB := $(FLOW)/6_final.odb
FINAL_GDS := $(FLOW)/6_final.gds
VIEWS := $(BUILD)/views
CHECK_DB ?= $(GLOBAL_PLACE_DB)
CHECK_LEGAL = $(if $(filter $(GLOBAL_PLACE_DB),$(CHECK_DB)),0,1)

# Tools
STAMP := $(PYTHON) flow/scripts/stamp.py
STREAM := $(PYTHON_EXE) flow/scripts/stream.py
OPENROAD := THREADS=$(THREADS) SDC=$(SDC) FLOW_DIR=$(FLOW) openroad -no_init -threads $(THREADS) -exit
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)
FLOW_LIBRARY := flow/lib/flow.tcl flow/coypu_hcu/setup.tcl flow/coypu_hcu/wire_rc.tcl

.PHONY: all platform synth floorplan layout-picture global-place scan place cts cts-repair global-route route finish eco views signoff \
  flow-ci ci-checks floorplan-check bench early ci picture clean-flow FORCE

all: place

platform: $(PLATFORM)
synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
global-place: $(GLOBAL_PLACE_DB)
scan: $(SCAN_DB)
place: $(PLACE_DB)
cts: $(TREE_DB)
cts-repair: $(CTS_DB)
global-route: $(GLOBAL_ROUTE_DB)
route: $(ROUTE_DB)
finish: $(FINISH_GDS)
eco: $(FINAL_GDS)

# Content stamps
# Each is rewritten only when its inputs' content or settings change, so a fresh checkout rebuilds nothing.
$(STAMPS)/platform.stamp: FORCE
	@$(STAMP) $@ flow/scripts/platform.py --set "MACROS=$(MACROS)" --set "PDK_ROOT=$(PDK_ROOT)" --set "FLOW_HOME=$(FLOW_HOME)"

$(STAMPS)/synth.stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl $(RTL_SOURCES) --set "COEF_WIDTH=$(COEF_WIDTH)" --set "YOSYS=$(YOSYS_VERSION)"

$(STAMPS)/floorplan.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/floorplan.tcl $(FLOW_LIBRARY) $(SDC) --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(STAMPS)/global_place.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/global_place.tcl $(FLOW_LIBRARY) $(SDC) --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(STAMPS)/scan.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/scan.tcl $(FLOW_LIBRARY) $(SDC) constraints/shift.sdc constraints/common.sdc --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(STAMPS)/place.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/place.tcl $(FLOW_LIBRARY) $(SDC) --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(STAMPS)/cts.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/clock.tcl $(FLOW_LIBRARY) $(SDC) --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(STAMPS)/cts_repair.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/clock_repair.tcl flow/coypu_hcu/shift_hold.tcl $(FLOW_LIBRARY) $(SDC) constraints/shift.sdc \
	  constraints/common.sdc \
	  --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(STAMPS)/global_route.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/global_route.tcl flow/coypu_hcu/macro_diodes.tcl $(FLOW_LIBRARY) $(SDC) --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(STAMPS)/route.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/route.tcl $(FLOW_LIBRARY) --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(STAMPS)/finish.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/finish.tcl flow/scripts/stream.py $(FLOW_LIBRARY) --set "THREADS=$(THREADS)" \
	  --set "OPENROAD=$(OPENROAD_VERSION)"

$(STAMPS)/eco.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/eco.tcl flow/coypu_hcu/macro_diodes.tcl flow/scripts/stream.py $(FLOW_LIBRARY) $(SDC) constraints/shift.sdc constraints/common.sdc \
	  --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(STAMPS)/views.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/views.tcl $(FLOW_LIBRARY) $(SDC) constraints/shift.sdc constraints/common.sdc \
	  --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

# Technology set-up
$(PLATFORM): $(STAMPS)/platform.stamp
	@mkdir -p $(LOGS)
	$(PYTHON) flow/scripts/platform.py --out $(dir $@) --macros $(MACROS) | tee $(LOGS)/0_platform.log

# Synthesis
$(NETLIST): $(STAMPS)/synth.stamp $(PLATFORM)
	@mkdir -p $(LOGS)
	TMPDIR=/tmp THREADS=$(THREADS) COEF_WIDTH=$(COEF_WIDTH) RTL_SOURCES="$(RTL_SOURCES)" \
	  yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@grep -A3 "cells$$" $(BUILD)/synth/cells.rpt | head -4

# Floorplan, pins, scan and power grid
$(FLOORPLAN_DB): $(STAMPS)/floorplan.stamp $(NETLIST) $(PLATFORM)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/coypu_hcu/floorplan.tcl | tee $(LOGS)/2_floorplan.log

# Global placement
$(GLOBAL_PLACE_DB): $(STAMPS)/global_place.stamp $(FLOORPLAN_DB)
	$(OPENROAD) flow/coypu_hcu/global_place.tcl | tee $(LOGS)/3_1_place_gp.log

# Scan chains, stitched by placement
$(SCAN_DB): $(STAMPS)/scan.stamp $(GLOBAL_PLACE_DB)
	$(OPENROAD) flow/coypu_hcu/scan.tcl | tee $(LOGS)/3_2_place_scan.log

# Repair and detailed placement
$(PLACE_DB): $(STAMPS)/place.stamp $(SCAN_DB)
	$(OPENROAD) flow/coypu_hcu/place.tcl | tee $(LOGS)/3_place.log

# Clock tree
$(TREE_DB): $(STAMPS)/cts.stamp $(PLACE_DB)
	$(OPENROAD) flow/coypu_hcu/clock.tcl | tee $(LOGS)/4_1_cts.log

# Repair after the tree, at the slow and fast corners, then shift hold
$(CTS_DB): $(STAMPS)/cts_repair.stamp $(TREE_DB)
	$(OPENROAD) flow/coypu_hcu/clock_repair.tcl | tee $(LOGS)/4_2_cts_repair.log
	$(OPENROAD) flow/coypu_hcu/shift_hold.tcl | tee $(LOGS)/4_cts.log

# Global route, antennas and repair
$(GLOBAL_ROUTE_DB): $(STAMPS)/global_route.stamp $(CTS_DB)
	$(OPENROAD) flow/coypu_hcu/global_route.tcl | tee $(LOGS)/5_1_grt.log

# Detailed route
$(ROUTE_DB): $(STAMPS)/route.stamp $(GLOBAL_ROUTE_DB)
	$(OPENROAD) flow/coypu_hcu/route.tcl | tee $(LOGS)/5_2_route.log

# Fill, supplies and the first stream
$(FINISH_GDS): $(STAMPS)/finish.stamp $(ROUTE_DB)
	$(OPENROAD) flow/coypu_hcu/finish.tcl | tee $(LOGS)/6_1_finish.log
	$(STREAM) --def $(FLOW)/6_1_finish.def --out $@ | tee -a $(LOGS)/6_1_finish.log

# Timing ECO on the routed database, and the final stream
$(FINAL_GDS): $(STAMPS)/eco.stamp $(FINISH_GDS)
	$(OPENROAD) flow/coypu_hcu/eco.tcl | tee $(LOGS)/6_final.log
	$(STREAM) --def $(FLOW)/6_final.def --out $@ | tee -a $(LOGS)/6_final.log

# Hand-off views
# Each corner's Liberty comes from a session with only that corner loaded, and each
# mode's constraints from a session of their own. The func-only coypu_hcu.sdc of earlier
# views is removed, so that it is not read in place of the two mode files.
VIEW_OPENROAD = VIEW_DIR=$(VIEWS) $(OPENROAD)
views: $(VIEWS)/coypu_hcu.gds

$(VIEWS)/coypu_hcu.gds: $(STAMPS)/views.stamp $(FINAL_GDS)
	@mkdir -p $(VIEWS) $(LOGS)
	rm -f $(VIEWS)/coypu_hcu.sdc
	VIEW_CORNER=slow VIEW_ABSTRACT=1 $(VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(LOGS)/views_abstract.log
	VIEW_CORNER=slow VIEW_CONSTRAINTS=1 $(VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(LOGS)/views_func.log
	VIEW_CORNER=slow VIEW_CONSTRAINTS=1 $(subst SDC=$(SDC),SDC=constraints/shift.sdc,$(VIEW_OPENROAD)) flow/coypu_hcu/views.tcl \
	  | tee $(LOGS)/views_shift.log
	VIEW_CORNER=slow $(VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(LOGS)/views_slow.log
	VIEW_CORNER=typical $(VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(LOGS)/views_typical.log
	VIEW_CORNER=fast $(VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(LOGS)/views_fast.log
	cp $(FINAL_GDS) $@

# Hand-off views against the block's own timing and layout
# A report for the reader, not a check. It reads what views and the flow left and stops
# only on a file or a section that it cannot read.
VIEW_COMPARE = env VIEW_DIR=$(VIEWS) FLOW_DIR=$(FLOW) $(CHECK_OPENROAD) flow/scripts/compare_views.tcl
VIEW_COMPARE_STA = env VIEW_DIR=$(VIEWS) $(CHECK_TIMEOUT) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit \
  flow/scripts/compare_views.tcl
VIEW_CORNERS := slow typical fast
.PHONY: compare-views report-paths $(addprefix compare-views-,pins $(VIEW_CORNERS))

compare-views: compare-views-pins $(addprefix compare-views-,$(VIEW_CORNERS))
	COMPARE_STEP=report $(VIEW_COMPARE_STA) | tee $(VIEWS)/compare/report.log

compare-views-pins:
	@mkdir -p $(VIEWS)/compare
	COMPARE_STEP=pins $(VIEW_COMPARE) | tee $(VIEWS)/compare/pins.log

$(addprefix compare-views-,$(VIEW_CORNERS)): compare-views-%:
	@mkdir -p $(VIEWS)/compare
	COMPARE_STEP=flat COMPARE_CORNER=$* $(VIEW_COMPARE) | tee $(VIEWS)/compare/flat_$*.log
	COMPARE_STEP=model COMPARE_CORNER=$* $(VIEW_COMPARE_STA) | tee $(VIEWS)/compare/model_$*.log

# Worst setup paths at the slow corner and hold paths at the fast one, with cell locations
PATHS_DIR ?= $(CHECKS)
report-paths:
	@mkdir -p $(PATHS_DIR)
	PATHS_DB=$(FINAL_DB) PATHS_SPEF_SLOW=$(SPEF_slow) PATHS_SPEF_FAST=$(SPEF_fast) PATHS_REPORT=$(PATHS_DIR)/paths.rpt \
	  $(CHECK_OPENROAD) flow/scripts/worst_paths.tcl | tee $(PATHS_DIR)/paths.log

# Whole sign-off of every level from a clean build, with the project's own checks
# Each level's target runs even when an earlier one fails, and the target fails
# if any did. Each chain keeps its failure in a variable of its own (in run R70 a
# shared one let the targets after the chains clear a chain's failure).
# RECORD=--record renews runs/signoff.csv from the runs' figures.
SIGNOFF_OUT := $(BUILD)/signoff/full
RECORD ?=
# Every level's sign-off in two chains side by side, then the comparisons and bad inputs
# The release chain builds releases 1.0 to 1.3 in turn, since each ECO starts from
# the one before. The speed grade and the low-power build share only release
# 1.0's floorplan, which is built first, and run in a chain of their own. What
# reads both chains' results (the comparisons with release 1.3's views and the
# power breakdown of release 1.3 beside release 1.5) runs after both.
SIGNOFF_RELEASES := release10-signoff eco1-signoff eco2-signoff eco3-signoff
SIGNOFF_LEVELS := grade125-signoff lp-signoff
SIGNOFF_AFTER := grade125-compare-release13 lp-compare-release13 lp-power own-checks-bad-inputs grade125-bad-inputs lp-bad-inputs

signoff:
	$(MAKE) --no-print-directory $(FLOORPLAN_DB)
	run_chain() { local failed=0 ; for level in "$$@"; do echo "signoff: make $$level" ; \
	  $(MAKE) --no-print-directory $$level || { failed=1 ; echo "signoff: $$level failed" ; } ; done ; return $$failed ; } ; \
	run_chain $(SIGNOFF_RELEASES) > $(BUILD)/signoff_releases.log 2>&1 & releases=$$! ; \
	run_chain $(SIGNOFF_LEVELS) > $(BUILD)/signoff_levels.log 2>&1 & levels=$$! ; \
	status=0 ; wait $$releases || status=1 ; wait $$levels || status=1 ; \
	grep -h "^signoff: \|SIGNOFF " $(BUILD)/signoff_releases.log $(BUILD)/signoff_levels.log ; \
	run_chain $(SIGNOFF_AFTER) || status=1 ; \
	if [ -n "$(RECORD)" ]; then $(MAKE) --no-print-directory records-kept || status=1 ; fi ; \
	grep -h "^signoff: .* failed$$" $(BUILD)/signoff_releases.log $(BUILD)/signoff_levels.log || true ; \
	if [ $$status = 0 ]; then echo "signoff: every level and every target after the chains passed"; \
	else echo "signoff: FAILED, see the lines above"; fi ; \
	exit $$status

# Run records, after make signoff RECORD=--record
# Sign-off writes each level's figures into runs/signoff.csv, and the margin and
# correlation checks write their records into runs/ and keep a copy in their
# build folder. In run R76 a reset of the run's checkout between two levels'
# sign-off runs put back the old records of release 1.0 and the speed grade, and
# the next level's sign-off kept the old rows beside its own. records-kept fails
# when the record differs from any level's run or a record from its copy.
RECORDS_KEPT_RUNS = $(SIGNOFF_OUT) $(BUILD)/signoff/eco1 $(BUILD)/signoff/eco2 $(BUILD)/signoff/eco3 \
  $(BUILD)/signoff/grade125 $(BUILD)/signoff/lp
RECORDS_KEPT_COPIES = runs/correlation.rst=$(CHECKS)/records/correlation.rst \
  runs/setup_margin.rst=$(CHECKS)/records/setup_margin.rst \
  runs/grade125_correlation.rst=$(BUILD)/grade125/checks/records/grade125_correlation.rst \
  runs/grade125_setup_margin.rst=$(BUILD)/grade125/checks/records/grade125_setup_margin.rst \
  runs/lp_correlation.rst=$(BUILD)/lp/checks/records/lp_correlation.rst \
  runs/lp_setup_margin.rst=$(BUILD)/lp/checks/records/lp_setup_margin.rst
.PHONY: records-kept bad-input-records-kept

records-kept:
	$(PYTHON) flow/scripts/records_kept.py --record runs/signoff.csv $(foreach run,$(RECORDS_KEPT_RUNS),--run $(run)/report.json) \
	  $(addprefix --copy ,$(RECORDS_KEPT_COPIES))

# The comparison must fail on a changed figure, a missing row and a changed copy,
# and pass on a record that holds the run's figures
RECORDS_BAD := $(BUILD)/checks/cases/records
bad-input-records-kept:
	@rm -rf $(RECORDS_BAD) && mkdir -p $(RECORDS_BAD)
	printf '{"name": "level", "figures": {"setup_slack_ns": 0.186392, "power_mw": 35.9012, "bench_latency_cycles": 10.0}}\n' \
	  > $(RECORDS_BAD)/report.json
	printf 'name,figure,value\nlevel,bench_latency_cycles,10\nlevel,setup_slack_ns,0.186392\nother,setup_slack_ns,0.4\n' > $(RECORDS_BAD)/kept.csv
	printf 'name,figure,value\nlevel,bench_latency_cycles,10\nlevel,setup_slack_ns,0.40226\n' > $(RECORDS_BAD)/old.csv
	printf 'name,figure,value\nother,setup_slack_ns,0.4\n' > $(RECORDS_BAD)/none.csv
	printf 'record\n' > $(RECORDS_BAD)/committed.rst
	printf 'record\n' > $(RECORDS_BAD)/built.rst
	printf 'older record\n' > $(RECORDS_BAD)/old.rst
	$(PYTHON) flow/scripts/records_kept.py --record $(RECORDS_BAD)/kept.csv --run $(RECORDS_BAD)/report.json \
	  --copy $(RECORDS_BAD)/committed.rst=$(RECORDS_BAD)/built.rst
	$(EXPECT_FAILURE) --name "record with an older figure" --says "records_kept: FAIL level setup_slack_ns" \
	  --log $(RECORDS_BAD)/old.log -- $(PYTHON) flow/scripts/records_kept.py --record $(RECORDS_BAD)/old.csv \
	  --run $(RECORDS_BAD)/report.json
	$(EXPECT_FAILURE) --name "record without the level" --says "has no row for level" \
	  --log $(RECORDS_BAD)/none.log -- $(PYTHON) flow/scripts/records_kept.py --record $(RECORDS_BAD)/none.csv \
	  --run $(RECORDS_BAD)/report.json
	$(EXPECT_FAILURE) --name "record file older than its copy" --says "differs from its check's copy" \
	  --log $(RECORDS_BAD)/copy.log -- $(PYTHON) flow/scripts/records_kept.py --record $(RECORDS_BAD)/kept.csv \
	  --copy $(RECORDS_BAD)/old.rst=$(RECORDS_BAD)/built.rst
	$(EXPECT_FAILURE) --name "run folder without a report" --says "cannot read" \
	  --log $(RECORDS_BAD)/missing.log -- $(PYTHON) flow/scripts/records_kept.py --record $(RECORDS_BAD)/kept.csv \
	  --run $(RECORDS_BAD)/missing/report.json

# Checksum list of every level's netlist, stage databases and GDS
# make checksums writes the committed list from the build folder as it stands;
# make checksums-compare writes the same list into the build folder and fails on
# any line that differs from the committed one. Neither builds anything: a
# missing file stops them. GDS dates are zeroed before hashing.
CHECKSUMS := runs/checksums.txt
CHECKSUM_LEVELS := coypu_hcu=synth/coypu_hcu.v,flow \
  coypu_hcu_eco1=eco1/synth/coypu_hcu.v,eco1/flow \
  coypu_hcu_eco2=eco2/flow \
  coypu_hcu_eco3=eco3/synth/coypu_hcu.v,eco3/flow \
  coypu_hcu_125=grade125/synth/coypu_hcu.v,grade125/flow \
  coypu_hcu_lp=lp/synth/coypu_hcu.v,lp/flow
CHECKSUM_NOTE ?=
CHECKSUM_SCRIPT = $(PYTHON) flow/scripts/build_checksums.py --build $(BUILD) $(addprefix --level ,$(CHECKSUM_LEVELS))
.PHONY: checksums checksums-compare bad-input-checksums

checksums:
	$(CHECKSUM_SCRIPT) --out $(CHECKSUMS) $(if $(CHECKSUM_NOTE),--note "$(CHECKSUM_NOTE)")

checksums-compare:
	$(CHECKSUM_SCRIPT) --out $(BUILD)/checksums.txt --compare $(CHECKSUMS)

# The comparison must fail on a list with one hash changed, and the GDS reader
# on a stream cut short (at an odd length, so always inside a record)
bad-input-checksums:
	@mkdir -p $(BAD)/checksums
	awk '!/^#/ && !done { $$4 = (substr($$4, 1, 1) == "0" ? "1" : "0") substr($$4, 2); done = 1 } { print }' $(CHECKSUMS) > $(BAD)/checksums/changed.txt
	$(EXPECT_FAILURE) --name "checksum changed" --says "build_checksums: FAIL, 1 of" --log $(BAD)/checksums/changed.log -- \
	  $(CHECKSUM_SCRIPT) --out $(BAD)/checksums/build.txt --compare $(BAD)/checksums/changed.txt
	@mkdir -p $(BAD)/checksums/cut/flow
	head -c 100001 $(FINAL_GDS) > $(BAD)/checksums/cut/flow/6_final.gds
	$(EXPECT_FAILURE) --name "GDS cut short" --says "is cut short" --log $(BAD)/checksums/cut.log -- \
	  $(PYTHON) flow/scripts/build_checksums.py --build $(BAD)/checksums/cut --level coypu_hcu=flow/6_final.gds \
	  --out $(BAD)/checksums/cut.txt

# Release 1.0, rebuilt and signed off as released
release10-signoff: $(FINAL_GDS)
	$(MAKE) --no-print-directory views
	signoff validate signoff/coypu_hcu.toml
	status=0 ; \
	signoff run -j $(THREADS) signoff/coypu_hcu.toml $(RECORD) --out $(SIGNOFF_OUT) | tee $(LOGS)/signoff.log || status=1 ; \
	$(MAKE) --no-print-directory own-checks || status=1 ; \
	exit $$status

# Constraint, macro and supply checks
ci-checks: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_LEGAL=$(CHECK_LEGAL) $(OPENROAD) flow/lib/checks.tcl | tee $(LOGS)/ci_checks.log

# Floorplan targets on the placed design
floorplan-check: $(CHECK_DB)
	THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit -python flow/scripts/floorplan_check.py \
	  --db $(CHECK_DB) --floorplan $(FLOW)/2_1_floorplan.odb --setup flow/coypu_hcu/setup.tcl | tee $(LOGS)/floorplan_check.log

# Synthesis through global placement, with its checks
flow-ci: $(GLOBAL_PLACE_DB)
	$(MAKE) --no-print-directory ci-checks floorplan-check CHECK_DB=$(GLOBAL_PLACE_DB)

# Sign-off groups run in CI
bench:
	signoff run -j $(THREADS) signoff/coypu_hcu.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

early: $(CHECK_DB)
	signoff run -j $(THREADS) signoff/coypu_hcu.toml --early $(CHECK_DB) --out $(BUILD)/signoff/early

ci:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory eco1-bench
	$(MAKE) --no-print-directory eco2-lock
	$(MAKE) --no-print-directory eco3-bench
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory grade125-bench
	$(MAKE) --no-print-directory check-grade125-proofs
	$(MAKE) --no-print-directory grade125-flow-ci
	$(MAKE) --no-print-directory grade125-early
	$(MAKE) --no-print-directory lp-bench
	$(MAKE) --no-print-directory lp-lockstep
	$(MAKE) --no-print-directory lp-flow-ci
	$(MAKE) --no-print-directory lp-early
	$(MAKE) --no-print-directory bad-input-antenna
	$(MAKE) --no-print-directory bad-input-records-kept

# Routed layout picture of release 1.0 (runs/layout.png is a copy)
layout-picture: $(FLOW)/layout.png

$(FLOW)/layout.png: $(FINAL_DB) flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(FINAL_DB) PICTURE=$@ PICTURE_WIDTH=1000 $(OPENROAD) flow/lib/picture.tcl | tee $(LOGS)/layout_picture.log
	@test -s $@

# Placement picture
picture: $(FLOW)/place.png

$(FLOW)/place.png: $(PLACE_DB) flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PLACE_DB) PICTURE=$@ $(OPENROAD) flow/lib/picture.tcl | tee $(LOGS)/picture.log
	@test -s $@

clean-flow:
	rm -rf $(FLOW) $(BUILD)/synth $(BUILD)/platform

FORCE:

# Project checks
# Each check reads what the flow and the sign-off run left, and fails on a missing input.
CHECKS := $(BUILD)/checks
CHECK_LOGS := $(CHECKS)/logs
CHECK_CASES := $(CHECKS)/cases
CHECK_THREADS := 4
CHECK_TIMEOUT := timeout 3600
CHECK_OPENROAD = env THREADS=$(CHECK_THREADS) SDC=$(SDC) $(CHECK_TIMEOUT) openroad -no_init -threads $(CHECK_THREADS) -exit
CHECK_ODB_PYTHON = env THREADS=$(CHECK_THREADS) $(CHECK_TIMEOUT) openroad -no_init -threads $(CHECK_THREADS) -exit -python
EXPECT_FAILURE := $(PYTHON) flow/checks/expect_failure.py
KIT := $(PDK_ROOT)/ihp-sg13g2
TECH_LEF := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
LAYER_MAP := $(KIT)/libs.tech/klayout/tech/sg13g2.map
RCX_RULES := $(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CELL_LIBERTY := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBERTY := $(foreach macro,$(MACROS),$(KIT)/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CLOCK_DB ?= $(FLOW)/4_cts.odb
GRT_DB ?= $(FLOW)/5_1_grt.odb
FINAL_DB ?= $(FLOW)/6_final.odb
FINAL_GDS ?= $(FLOW)/6_final.gds
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SPEF_slow ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SPEF_fast ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
SCAN_NETLIST ?= $(BUILD)/views/coypu_hcu.v
SCAN_CHAINS ?= $(FLOW)/reports/scan_chains.txt
RESET_DESIGN ?= design.json
SCAN_OFF_CHAIN ?=
SCAN_SPARES ?=
CLOCK_SPARES ?=
OWN_CHECKS := check-outline check-clock check-current check-topmetal2 check-antenna check-correlation check-margin check-scan \
  check-reset

.PHONY: own-checks $(OWN_CHECKS) check-clock-tree-slow check-clock-tree-fast check-clock-final-slow check-clock-final-fast \
  own-checks-bad-inputs

own-checks:
	@mkdir -p $(CHECK_LOGS)
	$(MAKE) -k --no-print-directory $(OWN_CHECKS)

# Outline and starting utilization
check-outline:
	@mkdir -p $(CHECK_LOGS)
	$(CHECK_ODB_PYTHON) flow/checks/outline.py --floorplan $(FLOW)/2_1_floorplan.odb --report $(CHECKS)/outline.rpt \
	  | tee $(CHECK_LOGS)/outline.log

# Insertion delay and skew, after the tree and on the final layout
check-clock: check-clock-tree-slow check-clock-tree-fast check-clock-final-slow check-clock-final-fast

check-clock-tree-slow check-clock-tree-fast: check-clock-tree-%:
	@mkdir -p $(CHECK_LOGS)
	CHECK_CORNER=$* CLOCK_DB=$(CLOCK_DB) CHECK_REPORT=$(CHECKS)/clock_tree_$*.rpt $(CHECK_OPENROAD) flow/checks/clock.tcl \
	  | tee $(CHECK_LOGS)/clock_tree_$*.log

check-clock-final-slow check-clock-final-fast: check-clock-final-%:
	@mkdir -p $(CHECK_LOGS)
	CHECK_CORNER=$* CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(SPEF_$*) CHECK_REPORT=$(CHECKS)/clock_final_$*.rpt \
	  $(if $(CLOCK_SPARES),CLOCK_SPARES='$(CLOCK_SPARES)') $(CHECK_OPENROAD) flow/checks/clock.tcl | tee $(CHECK_LOGS)/clock_final_$*.log

# Supply current density from the sign-off run's grid solution
check-current:
	@mkdir -p $(CHECK_LOGS)
	$(CHECK_ODB_PYTHON) flow/checks/current.py --db $(FINAL_DB) --tech-lef $(TECH_LEF) --ir $(SIGNOFF_OUT)/ir \
	  --report $(CHECKS)/current.rpt | tee $(CHECK_LOGS)/current.log

# Nothing on TopMetal2
check-topmetal2:
	@mkdir -p $(CHECK_LOGS)
	$(CHECK_TIMEOUT) $(PYTHON_EXE) flow/checks/topmetal2.py --gds $(FINAL_GDS) --layer-map $(LAYER_MAP) \
	  --report $(CHECKS)/topmetal2.rpt | tee $(CHECK_LOGS)/topmetal2.log

# Antenna ratios on the final GDS, with the metal and gates inside the SRAMs
# The check writes a stricter copy of the kit's antenna deck into its folder and
# runs it on the whole layout, which can take half an hour.
ANTENNA_DECK := $(KIT)/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_TIMEOUT := timeout 7200
ANTENNA_SRAM_GDS := $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
ANTENNA_CHECK = $(PYTHON_EXE) flow/checks/antenna.py --kit-deck $(ANTENNA_DECK) --threads $(CHECK_THREADS)
check-antenna:
	@mkdir -p $(CHECK_LOGS)
	$(ANTENNA_TIMEOUT) $(ANTENNA_CHECK) --gds $(FINAL_GDS) --top coypu_hcu --work $(CHECKS)/antenna \
	  --report $(CHECKS)/antenna.rpt | tee $(CHECK_LOGS)/antenna.log

# Per-layer wire values against extraction of the final layout
check-correlation:
	@mkdir -p $(CHECK_LOGS) $(CHECKS)/correlation $(CHECKS)/records
	STAGE_DB=$(GRT_DB) STAGE_CORNER=typical STAGE_PARASITICS=global_route STAGE_CLOCKS=propagated \
	  STAGE_SLACK=$(CHECKS)/correlation/estimate.tsv STAGE_SPEF=$(CHECKS)/correlation/estimate.spef $(CHECK_OPENROAD) flow/checks/stage_timing.tcl \
	  | tee $(CHECK_LOGS)/correlation_estimate.log
	STAGE_DB=$(FINAL_DB) STAGE_PARASITICS=extract STAGE_RULES=$(RCX_RULES) STAGE_CLOCKS=propagated \
	  STAGE_SLACK=$(CHECKS)/correlation/extract.tsv STAGE_SPEF=$(CHECKS)/correlation/extract.spef \
	  $(CHECK_OPENROAD) flow/checks/stage_timing.tcl | tee $(CHECK_LOGS)/correlation_extract.log
	$(PYTHON) flow/checks/correlation.py --def $(FLOW)/6_final.def --extract $(CHECKS)/correlation/extract.spef \
	  --wire-rc flow/coypu_hcu/wire_rc.tcl --estimate $(CHECKS)/correlation/estimate.spef \
	  --run "routed wires of $(FLOW)/6_final.def, extract_parasitics on $(FINAL_DB) with the kit's IHP_rcx_patterns.rules, estimate_parasitics -global_routing on $(GRT_DB) at the typical corner" \
	  --report $(CHECKS)/correlation.rpt --record $(CHECKS)/records/$(notdir $(CORRELATION_RECORD)) | tee $(CHECK_LOGS)/correlation.log
	cp $(CHECKS)/records/$(notdir $(CORRELATION_RECORD)) $(CORRELATION_RECORD)

# Setup margin per stage against the routed layout before the ECO
# The routed, filled layout is extracted with the kit's rules and sign-off's slow-corner
# scale, and every stage is judged against it. MARGINS_FROM names the layout that the
# flow's margins in setup.tcl were derived on.
MARGIN_SETUP ?= flow/coypu_hcu/setup.tcl
MARGIN_RECORD ?= runs/setup_margin.rst
CORRELATION_RECORD ?= runs/correlation.rst
MARGINS_FROM ?= run R24's routed layout before the ECO, the first with the crossing channel
MARGIN_DETAIL := STAGE_DETAIL_WINDOW=0.5
check-margin:
	@mkdir -p $(CHECK_LOGS) $(CHECKS)/margin $(CHECKS)/records
	STAGE_DB=$(PLACE_DB) STAGE_PARASITICS=placement STAGE_CLOCKS=ideal STAGE_SLACK=$(CHECKS)/margin/place.tsv \
	  STAGE_DETAIL=$(CHECKS)/margin/place_paths.tsv $(MARGIN_DETAIL) \
	  $(CHECK_OPENROAD) flow/checks/stage_timing.tcl | tee $(CHECK_LOGS)/margin_place.log
	STAGE_DB=$(CLOCK_DB) STAGE_PARASITICS=placement STAGE_CLOCKS=propagated STAGE_SLACK=$(CHECKS)/margin/clock.tsv \
	  STAGE_DETAIL=$(CHECKS)/margin/clock_paths.tsv $(MARGIN_DETAIL) \
	  $(CHECK_OPENROAD) flow/checks/stage_timing.tcl | tee $(CHECK_LOGS)/margin_clock.log
	STAGE_DB=$(GRT_DB) STAGE_PARASITICS=global_route STAGE_CLOCKS=propagated STAGE_SLACK=$(CHECKS)/margin/route.tsv \
	  STAGE_DETAIL=$(CHECKS)/margin/route_paths.tsv $(MARGIN_DETAIL) \
	  $(CHECK_OPENROAD) flow/checks/stage_timing.tcl | tee $(CHECK_LOGS)/margin_route.log
	STAGE_DB=$(FINISH_DB) STAGE_PARASITICS=extract STAGE_RULES=$(RCX_RULES) STAGE_CLOCKS=propagated \
	  STAGE_SLACK=$(CHECKS)/margin/routed.tsv STAGE_SPEF=$(CHECKS)/margin/routed.spef \
	  STAGE_DETAIL=$(CHECKS)/margin/routed_paths.tsv STAGE_DETAIL_WINDOW=3.0 \
	  $(CHECK_OPENROAD) flow/checks/stage_timing.tcl | tee $(CHECK_LOGS)/margin_routed.log
	$(PYTHON) flow/checks/margin.py --setup $(MARGIN_SETUP) \
	  --stage "placement=$(CHECKS)/margin/place.tsv=$(CHECKS)/margin/place_paths.tsv=place(setup_margin)" \
	  --stage "clock tree=$(CHECKS)/margin/clock.tsv=$(CHECKS)/margin/clock_paths.tsv=repair(setup_margin)" \
	  --stage "global route=$(CHECKS)/margin/route.tsv=$(CHECKS)/margin/route_paths.tsv=route(setup_margin)" \
	  --routed $(CHECKS)/margin/routed.tsv --routed-paths $(CHECKS)/margin/routed_paths.tsv \
	  --run "$(FINISH_DB), extract_parasitics with the kit's IHP_rcx_patterns.rules, capacitance x1.12 for the slow corner" \
	  --margins-from "$(MARGINS_FROM)" --report $(CHECKS)/margin.rpt --record $(CHECKS)/records/$(notdir $(MARGIN_RECORD)) \
	  | tee $(CHECK_LOGS)/margin.log
	cp $(CHECKS)/records/$(notdir $(MARGIN_RECORD)) $(MARGIN_RECORD)

# Scan shift through every chain of the final netlist
check-scan:
	@mkdir -p $(CHECK_LOGS)
	$(PYTHON) flow/checks/scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --liberty $(CELL_LIBERTY) \
	  --macro-liberty $(MACRO_LIBERTY) --clock-gate flow/checks/sg13g2_slgcp_1.v --bench flow/checks/scan_tb.sv \
	  $(if $(SCAN_OFF_CHAIN),--off-chain $(SCAN_OFF_CHAIN)) $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') \
	  --threads $(CHECK_THREADS) --out $(CHECKS)/scan | tee $(CHECK_LOGS)/scan.log

# Four-state reset simulation of the RTL
check-reset:
	@mkdir -p $(CHECK_LOGS)
	$(PYTHON) flow/checks/reset.py --design $(RESET_DESIGN) --bench flow/checks/reset_tb.sv \
	  --clock-gate flow/checks/sg13g2_slgcp_1.v --out $(CHECKS)/reset | tee $(CHECK_LOGS)/reset.log

# Bad inputs for the project checks
# Each check runs on an input made wrong on purpose and must fail with the named symptom.
BAD := $(CHECK_CASES)
BAD_INPUTS := bad-input-outline bad-input-clock bad-input-current bad-input-topmetal2 bad-input-antenna \
  bad-input-correlation bad-input-margin bad-input-scan bad-input-reset bad-input-eco1-hold bad-input-eco2 bad-input-eco3 \
  bad-input-records-kept
.PHONY: $(BAD_INPUTS)

own-checks-bad-inputs:
	@mkdir -p $(BAD)
	$(MAKE) -k --no-print-directory $(BAD_INPUTS)

bad-input-outline:
	@mkdir -p $(BAD)
	$(CHECK_ODB_PYTHON) tests/cases/checks/outline_rows.py $(FLOW)/2_1_floorplan.odb $(BAD)/outline_rows.odb 40
	$(EXPECT_FAILURE) --name outline --says "outline: FAIL" --log $(BAD)/outline.log -- \
	  $(CHECK_ODB_PYTHON) flow/checks/outline.py --floorplan $(BAD)/outline_rows.odb --report $(BAD)/outline.rpt

bad-input-clock:
	@mkdir -p $(BAD)/sdc
	$(EXPECT_FAILURE) --name "clock without a tree" --says "no clock tree" --log $(BAD)/clock_placed.log -- \
	  env CHECK_CORNER=slow CLOCK_DB=$(PLACE_DB) CHECK_REPORT=$(BAD)/clock_placed.rpt $(CHECK_OPENROAD) flow/checks/clock.tcl
	$(CHECK_ODB_PYTHON) tests/cases/checks/clock_port_sink.py $(CLOCK_DB) $(BAD)/clock_port.odb u_datapath.u_rebuild.lane1_pending
	$(EXPECT_FAILURE) --name "clock with a register off the tree" --says "(u_datapath.u_rebuild.lane1_pending/CLK to" \
	  --log $(BAD)/clock_port.log -- \
	  env CHECK_CORNER=slow CLOCK_DB=$(BAD)/clock_port.odb CHECK_REPORT=$(BAD)/clock_port.rpt $(CHECK_OPENROAD) flow/checks/clock.tcl
	cp constraints/common.sdc $(BAD)/sdc/common.sdc
	{ cat $(SDC); echo "set_max_transition 0.05 -clock_path [all_clocks]"; } > $(BAD)/sdc/func.sdc
	$(EXPECT_FAILURE) --name "clock-path slew" --says "FAIL clock-path slew" --log $(BAD)/clock_slew.log -- \
	  env CHECK_CORNER=slow CLOCK_DB=$(CLOCK_DB) CHECK_REPORT=$(BAD)/clock_slew.rpt \
	  $(subst SDC=$(SDC),SDC=$(BAD)/sdc/func.sdc,$(CHECK_OPENROAD)) flow/checks/clock.tcl

$(BAD)/grid/VDD.current.csv: $(PLACE_DB) tests/cases/checks/grid_current.tcl
	GRID_DB=$(PLACE_DB) GRID_OUT=$(BAD)/grid $(CHECK_OPENROAD) tests/cases/checks/grid_current.tcl | tee $(BAD)/grid.log

bad-input-current: $(BAD)/grid/VDD.current.csv
	@mkdir -p $(BAD)/grid_high $(BAD)/grid_broken
	cp $(BAD)/grid/VSS.current.csv $(BAD)/grid_high/
	awk -F, -v OFS=, 'NR == 1000 { $$7 = 1.0 } { print }' $(BAD)/grid/VDD.current.csv > $(BAD)/grid_high/VDD.current.csv
	$(EXPECT_FAILURE) --name "current over the limit" --says "FAIL VDD" --log $(BAD)/current_high.log -- \
	  $(CHECK_ODB_PYTHON) flow/checks/current.py --db $(PLACE_DB) --tech-lef $(TECH_LEF) --ir $(BAD)/grid_high \
	  --report $(BAD)/current_high.rpt
	cp $(BAD)/grid/VSS.current.csv $(BAD)/grid_broken/
	awk -F, -v OFS=, 'NR == 1000 { $$7 = "n/a" } { print }' $(BAD)/grid/VDD.current.csv > $(BAD)/grid_broken/VDD.current.csv
	$(EXPECT_FAILURE) --name "current with an unreadable row" --says "cannot parse" --log $(BAD)/current_broken.log -- \
	  $(CHECK_ODB_PYTHON) flow/checks/current.py --db $(PLACE_DB) --tech-lef $(TECH_LEF) --ir $(BAD)/grid_broken \
	  --report $(BAD)/current_broken.rpt

bad-input-topmetal2:
	@mkdir -p $(BAD)
	$(PYTHON_EXE) tests/cases/checks/topmetal2_layout.py shape $(BAD)/topmetal2_shape.gds
	$(EXPECT_FAILURE) --name "TopMetal2 shape" --says "TopMetal2 shapes" --log $(BAD)/topmetal2_shape.log -- \
	  $(PYTHON_EXE) flow/checks/topmetal2.py --gds $(BAD)/topmetal2_shape.gds --layer-map $(LAYER_MAP) --report $(BAD)/topmetal2_shape.rpt
	$(PYTHON_EXE) tests/cases/checks/topmetal2_layout.py wide $(BAD)/topmetal2_wide.gds
	$(EXPECT_FAILURE) --name "TopMetal2 wide lines" --says "wide TopMetal2 lines" --log $(BAD)/topmetal2_wide.log -- \
	  $(PYTHON_EXE) flow/checks/topmetal2.py --gds $(BAD)/topmetal2_wide.gds --layer-map $(LAYER_MAP) --report $(BAD)/topmetal2_wide.rpt

# A gate whose Metal1 line has no diode, one whose diode only Metal2 joins (which
# the kit's deck passes), one with the diode on the line's own Metal1, which must
# pass, and the kit's two-port SRAM with a 200 um line from an address input
bad-input-antenna:
	@mkdir -p $(BAD)/antenna
	for kind in bare late near; do $(PYTHON_EXE) tests/cases/checks/antenna_layout.py $$kind $(BAD)/antenna/$$kind.gds; done
	$(EXPECT_FAILURE) --name "antenna without a diode" --says "antenna_case (1.000, 0.250) Metal1 461.5" \
	  --log $(BAD)/antenna_bare.log -- $(ANTENNA_CHECK) --gds $(BAD)/antenna/bare.gds --top antenna_case \
	  --work $(BAD)/antenna/bare --report $(BAD)/antenna/bare.rpt
	$(EXPECT_FAILURE) --name "antenna with a diode that only Metal2 joins" --says "antenna_case (1.000, 0.250) Metal1 461.5" \
	  --log $(BAD)/antenna_late.log -- $(ANTENNA_CHECK) --gds $(BAD)/antenna/late.gds --top antenna_case \
	  --work $(BAD)/antenna/late --report $(BAD)/antenna/late.rpt
	$(ANTENNA_CHECK) --gds $(BAD)/antenna/near.gds --top antenna_case --work $(BAD)/antenna/near \
	  --report $(BAD)/antenna/near.rpt | tee $(BAD)/antenna_near.log
	$(PYTHON_EXE) tests/cases/checks/antenna_layout.py sram $(BAD)/antenna/sram.gds $(ANTENNA_SRAM_GDS)
	$(EXPECT_FAILURE) --name "antenna on an SRAM input with a 200 um line" --says "FAIL gate in RM_IHPSG13_2P_512x32_c2_bm_bist" \
	  --log $(BAD)/antenna_sram.log -- $(ANTENNA_CHECK) --gds $(BAD)/antenna/sram.gds --top antenna_case \
	  --work $(BAD)/antenna/sram --report $(BAD)/antenna/sram.rpt
	$(EXPECT_FAILURE) --name "antenna on a missing layout" --says "does not exist" --log $(BAD)/antenna_missing.log -- \
	  $(ANTENNA_CHECK) --gds $(BAD)/antenna/missing.gds --top antenna_case --work $(BAD)/antenna/missing \
	  --report $(BAD)/antenna/missing.rpt

bad-input-correlation:
	awk '/^\*D_NET/ { $$3 = $$3 * 1.3 } { print }' $(CHECKS)/correlation/extract.spef > $(BAD)/extract_high_c.spef
	$(EXPECT_FAILURE) --name "correlation with an extracted capacitance 30% high" --says "FAIL against" \
	  --log $(BAD)/correlation.log -- $(PYTHON) flow/checks/correlation.py --def $(FLOW)/6_final.def \
	  --extract $(BAD)/extract_high_c.spef --wire-rc flow/coypu_hcu/wire_rc.tcl --run "bad input" --report $(BAD)/correlation.rpt

# An endpoint that meets the global-route margin and fails on the routed layout
bad-input-margin:
	@mkdir -p $(BAD)/margin
	test -s $(CHECKS)/margin/route.tsv && test -s $(CHECKS)/margin/routed.tsv
	margin=$$(sed -n 's/^set route(setup_margin) //p' $(MARGIN_SETUP)) ; \
	awk -F '\t' -v margin=$$margin '$$2 >= margin { print $$1; exit }' $(CHECKS)/margin/route.tsv > $(BAD)/margin/endpoint.txt
	test -s $(BAD)/margin/endpoint.txt
	awk -F '\t' -v OFS='\t' 'NR == FNR { late[$$1] = 1; next } $$1 in late { $$2 = -0.05 } { print }' \
	  $(BAD)/margin/endpoint.txt $(CHECKS)/margin/routed.tsv > $(BAD)/margin/routed_late.tsv
	$(EXPECT_FAILURE) --name "margin with an endpoint that met the global-route margin and fails routed" \
	  --says "global route: 1 endpoints met the flow's margin" --log $(BAD)/margin.log -- \
	  $(PYTHON) flow/checks/margin.py --setup $(MARGIN_SETUP) \
	  --stage "global route=$(CHECKS)/margin/route.tsv=$(CHECKS)/margin/route_paths.tsv=route(setup_margin)" \
	  --routed $(BAD)/margin/routed_late.tsv --routed-paths $(CHECKS)/margin/routed_paths.tsv --run "bad input" \
	  --margins-from "bad input" --report $(BAD)/margin.rpt

$(BAD)/scan/stitched.v: $(PLACE_DB) tests/cases/checks/stitch_chains.tcl
	STITCH_DB=$(PLACE_DB) STITCH_OUT=$(BAD)/scan $(CHECK_OPENROAD) tests/cases/checks/stitch_chains.tcl | tee $(BAD)/stitch.log

bad-input-scan: $(BAD)/scan/stitched.v
	$(PYTHON) tests/cases/checks/break_chain.py $(BAD)/scan/stitched.v $(BAD)/scan/scan_chains.txt $(BAD)/scan/broken.v 3 100
	$(EXPECT_FAILURE) --name "scan chain cut" --says "FAIL chain 3" --log $(BAD)/scan_broken.log -- \
	  $(PYTHON) flow/checks/scan.py --netlist $(BAD)/scan/broken.v --chains $(BAD)/scan/scan_chains.txt \
	  --liberty $(CELL_LIBERTY) --macro-liberty $(MACRO_LIBERTY) --clock-gate flow/checks/sg13g2_slgcp_1.v \
	  --bench flow/checks/scan_tb.sv --threads $(CHECK_THREADS) --out $(BAD)/scan/broken
	echo "u_regs.irq_level" > $(BAD)/scan/off_chain.txt
	$(EXPECT_FAILURE) --name "scan flop listed off the chains" --says "u_regs.irq_level is listed off the chains" \
	  --log $(BAD)/scan_off_chain.log -- \
	  $(PYTHON) flow/checks/scan.py --netlist $(BAD)/scan/stitched.v --chains $(BAD)/scan/scan_chains.txt \
	  --liberty $(CELL_LIBERTY) --macro-liberty $(MACRO_LIBERTY) --clock-gate flow/checks/sg13g2_slgcp_1.v \
	  --bench flow/checks/scan_tb.sv --off-chain $(BAD)/scan/off_chain.txt --threads $(CHECK_THREADS) --out $(BAD)/scan/off_chain
	awk '/^chain 5 / { $$6 = $$6 + 1 } { print }' $(BAD)/scan/scan_chains.txt > $(BAD)/scan/long_chains.txt
	$(EXPECT_FAILURE) --name "scan chain list one too long" --says "FAIL chain 5 gives length" --log $(BAD)/scan_length.log -- \
	  $(PYTHON) flow/checks/scan.py --netlist $(BAD)/scan/stitched.v --chains $(BAD)/scan/long_chains.txt \
	  --liberty $(CELL_LIBERTY) --macro-liberty $(MACRO_LIBERTY) --clock-gate flow/checks/sg13g2_slgcp_1.v \
	  --bench flow/checks/scan_tb.sv --threads $(CHECK_THREADS) --out $(BAD)/scan/long

bad-input-reset:
	@mkdir -p $(BAD)/reset_rtl
	grep -q "out_data <= 48'd0;" rtl/hcu_window.sv
	awk '/out_data <= 48.d0;/ && !done { done = 1; next } { print }' rtl/hcu_window.sv > $(BAD)/reset_rtl/hcu_window.sv
	sed 's#"rtl/hcu_window.sv"#"$(BAD)/reset_rtl/hcu_window.sv"#' design.json > $(BAD)/reset_design.json
	$(EXPECT_FAILURE) --name "reset with an output register left unreset" --says "reset: X out0_data" --log $(BAD)/reset.log -- \
	  $(PYTHON) flow/checks/reset.py --design $(BAD)/reset_design.json --bench flow/checks/reset_tb.sv \
	  --clock-gate flow/checks/sg13g2_slgcp_1.v --out $(BAD)/reset

# Release 1.1: functional ECO on release 1.0's layout
# The patches in eco/eco1 are applied to a copy of the sources under the build
# folder, so that release 1.0's files stay as they are and make signoff still
# rebuilds and signs off release 1.0.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_FLOW := $(ECO1)/flow
ECO1_STAMPS := $(ECO1)/stamps
ECO1_LOGS := $(ECO1)/logs
ECO1_PATCHES := $(addprefix eco/eco1/,rtl.patch interface.patch bench.patch model.patch)
ECO1_COPIED := rtl tb model doc design.json
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/* model/*.py doc/*.rst)) design.json
ECO1_DESIGN := $(ECO1)/design.json
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_SOURCES))
ECO1_NETLIST := $(ECO1)/synth/coypu_hcu.v
ECO1_NETLIST_JSON := $(ECO1)/synth/coypu_hcu.json
ECO1_CONES := $(ECO1)/synth/cones.json
ECO1_PATCHED_DB := $(ECO1_FLOW)/6_1_finish.odb
ECO1_FINAL_DB := $(ECO1_FLOW)/6_final.odb
ECO1_FINAL_GDS := $(ECO1_FLOW)/6_final.gds
ECO1_VIEWS := $(ECO1)/views
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/eco1
ECO1_OPENROAD = THREADS=$(THREADS) SDC=$(SDC) FLOW_DIR=$(ECO1_FLOW) openroad -no_init -threads $(THREADS) -exit
ECO1_LIBERTY = $(CELL_LIBERTY) $(MACRO_LIBERTY)

.PHONY: eco1 eco1-bench eco1-signoff eco1-own-checks

eco1: $(ECO1_FINAL_GDS)

$(ECO1_STAMPS)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_SOURCES)

$(ECO1_STAMPS)/synth.stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl $(ECO1_PATCHES) $(RTL_SOURCES) --set "COEF_WIDTH=$(COEF_WIDTH)" --set "YOSYS=$(YOSYS_VERSION)"

$(ECO1_STAMPS)/function.stamp: $(ECO1_CONES) FORCE
	@$(STAMP) $@ flow/coypu_hcu/function_eco.tcl flow/coypu_hcu/eco_sites.tcl eco/eco1/settings.tcl $(ECO1_CONES) $(FLOW_LIBRARY) \
	  --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(ECO1_STAMPS)/eco.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/eco.tcl flow/coypu_hcu/macro_diodes.tcl flow/scripts/stream.py $(FLOW_LIBRARY) $(SDC) constraints/shift.sdc constraints/common.sdc \
	  --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

# Patched copy of the sources
$(ECO1_DESIGN): $(ECO1_STAMPS)/source.stamp flow/scripts/eco_design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC) $(ECO1_LOGS)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do echo "eco1: applying $$patch"; patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO1_SRC) < $$patch; done
	$(PYTHON) flow/scripts/eco_design.py --copy $(ECO1_SRC) --out $@

# Synthesis of the patched RTL with release 1.0's script and settings
$(ECO1_NETLIST): $(ECO1_STAMPS)/synth.stamp $(ECO1_DESIGN) $(PLATFORM)
	TMPDIR=/tmp THREADS=$(THREADS) COEF_WIDTH=$(COEF_WIDTH) SYNTH_DIR=$(ECO1)/synth RTL_SOURCES="$(ECO1_RTL)" \
	  yosys -q -l $(ECO1_LOGS)/1_synth.log -c flow/synth.tcl
	@grep -A3 "cells$$" $(ECO1)/synth/cells.rpt | head -4

# Fan-in cones of the changed registers in the new netlist
$(ECO1_NETLIST_JSON): $(ECO1_NETLIST)
	TMPDIR=/tmp yosys -q -l $(ECO1_LOGS)/netlist_json.log \
	  -p "$(foreach lib,$(ECO1_LIBERTY),read_liberty -lib $(lib);) read_verilog $<; write_json $@"

$(ECO1_CONES): $(ECO1_NETLIST_JSON) flow/scripts/eco_cones.py eco/eco1/endpoints.txt eco/eco1/new_registers.txt
	$(PYTHON) flow/scripts/eco_cones.py --netlist $< --liberty $(ECO1_LIBERTY) --endpoints eco/eco1/endpoints.txt \
	  --new-registers eco/eco1/new_registers.txt --tie-high sg13g2_tiehi --tie-low sg13g2_tielo --out $@ \
	  | tee $(ECO1_LOGS)/cones.log

# Cones copied into release 1.0's final layout, placed, routed and filled
$(ECO1_PATCHED_DB): $(ECO1_STAMPS)/function.stamp $(FINAL_GDS)
	@mkdir -p $(ECO1_FLOW) $(ECO1_LOGS)
	ECO_START=$(FINAL_DB) ECO_PATCH=$(ECO1_CONES) ECO_SETTINGS=eco/eco1/settings.tcl $(ECO1_OPENROAD) \
	  flow/coypu_hcu/function_eco.tcl | tee $(ECO1_LOGS)/6_1_function_eco.log
	ECO_ANTENNAS=1 ECO_SETTINGS=eco/eco1/settings.tcl $(ECO1_OPENROAD) flow/coypu_hcu/function_eco.tcl \
	  | tee $(ECO1_LOGS)/6_1_finish.log
	test -s $@

# Timing repair in rounds on the extraction, with release 1.0's ECO script
$(ECO1_FINAL_GDS): $(ECO1_STAMPS)/eco.stamp $(ECO1_PATCHED_DB)
	$(ECO1_OPENROAD) flow/coypu_hcu/eco.tcl | tee $(ECO1_LOGS)/6_final.log
	$(STREAM) --def $(ECO1_FLOW)/6_final.def --out $@ | tee -a $(ECO1_LOGS)/6_final.log

# Abstract and netlist of the ECO's layout
$(ECO1_VIEWS)/coypu_hcu.v: $(ECO1_FINAL_GDS)
	@mkdir -p $(ECO1_VIEWS)
	VIEW_CORNER=slow VIEW_ABSTRACT=1 VIEW_DIR=$(ECO1_VIEWS) $(ECO1_OPENROAD) flow/coypu_hcu/views.tcl | tee $(ECO1_LOGS)/views.log
	cp $(ECO1_FINAL_GDS) $(ECO1_VIEWS)/coypu_hcu.gds

# Sign-off of the ECO's configuration, then the project's own checks on its layout
eco1-signoff: $(ECO1_FINAL_GDS) $(ECO1_VIEWS)/coypu_hcu.v $(ECO1_DESIGN) $(ECO1_NETLIST)
	signoff validate signoff/coypu_hcu_eco1.toml
	status=0 ; \
	signoff run -j $(THREADS) signoff/coypu_hcu_eco1.toml $(RECORD) --out $(ECO1_SIGNOFF_OUT) | tee $(ECO1_LOGS)/signoff.log || status=1 ; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1 ; \
	exit $$status

# Own checks that apply to an ECO: the register-file hold proof, clock, current, TopMetal2, scan and reset
# The outline, stage margins and wire correlation judge stages that the ECO does
# not run again, so they stay with release 1.0's build.
eco1-own-checks:
	@mkdir -p $(ECO1)/checks/logs
	status=0 ; $(MAKE) --no-print-directory check-eco1-hold || status=1 ; \
	$(MAKE) -k --no-print-directory check-clock-final-slow check-clock-final-fast check-current check-topmetal2 check-antenna check-scan \
	  check-reset CHECKS=$(ECO1)/checks FINAL_DB=$(ECO1_FINAL_DB) FINAL_GDS=$(ECO1_FINAL_GDS) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) \
	  SCAN_NETLIST=$(ECO1_VIEWS)/coypu_hcu.v SCAN_CHAINS=$(FLOW)/reports/scan_chains.txt SCAN_OFF_CHAIN=eco/eco1/new_registers.txt \
	  RESET_DESIGN=$(ECO1_DESIGN) || status=1 ; \
	exit $$status

# Sign-off groups of the ECO's configuration run in CI
eco1-bench: $(ECO1_DESIGN)
	signoff run -j $(THREADS) signoff/coypu_hcu_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/eco1_bench

# Worst setup (slow) and hold (fast) paths through the ECO's new cells in both modes
# A report for the run record, not a check.
ECO1_NEW_CELLS := eco1_* u_regs.full_irq_enable
ECO1_SPEF_slow = $(ECO1_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
ECO1_SPEF_fast = $(ECO1_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
ECO1_PATH_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,eco1-paths-$(mode)-$(corner)))
.PHONY: eco1-report-paths $(ECO1_PATH_REPORTS)

eco1-report-paths: $(ECO1_PATH_REPORTS)

$(ECO1_PATH_REPORTS): eco1-paths-%:
	@mkdir -p $(ECO1)/paths
	PATHS_CORNER=$(lastword $(subst -, ,$*)) PATHS_DB=$(ECO1_FINAL_DB) PATHS_CELLS="$(ECO1_NEW_CELLS)" \
	  PATHS_SPEF=$(ECO1_SPEF_$(lastword $(subst -, ,$*))) PATHS_REPORT=$(ECO1)/paths/$*.rpt \
	  $(subst SDC=$(SDC),SDC=constraints/$(firstword $(subst -, ,$*)).sdc,$(CHECK_OPENROAD)) flow/scripts/eco_paths.tcl \
	  | tee $(ECO1)/paths/$*.log

# Picture of the new cells (red, enlarged) on release 1.0's placement
.PHONY: eco1-picture
eco1-picture: $(ECO1)/eco1_cells.png

$(ECO1)/eco1_cells.png: $(ECO1_FINAL_GDS) flow/scripts/eco_picture.py
	$(CHECK_ODB_PYTHON) flow/scripts/eco_picture.py dump --db $(ECO1_FINAL_DB) --start $(FINAL_DB) --boxes $(ECO1)/eco1_cells.json
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/eco_picture.py draw --boxes $(ECO1)/eco1_cells.json --out $@

# Register file hold proof of release 1.1
# The clock gate of hcu_regs also opens when the interrupt level changes. The proof
# shows that such an edge loads every other flop of the register file with its own value.
ECO1_CHECKS := $(ECO1)/checks
ECO1_HOLD_BAD := $(ECO1_CHECKS)/cases/eco1_hold
.PHONY: check-eco1-hold bad-input-eco1-hold

check-eco1-hold: $(ECO1_DESIGN)
	@mkdir -p $(ECO1_CHECKS)/logs
	$(PYTHON) flow/checks/eco1_hold.py --sby flow/checks/eco1_hold.sby --out $(ECO1_CHECKS)/eco1_hold \
	  | tee $(ECO1_CHECKS)/logs/eco1_hold.log

# min_count loaded on its address alone, without the write strobe
bad-input-eco1-hold: $(ECO1_DESIGN)
	@mkdir -p $(ECO1_HOLD_BAD)
	grep -qF "end else if (write_select[REGISTER_MIN_COUNT]) begin" $(ECO1_SRC)/rtl/hcu_regs.sv
	sed 's/else if (write_select\[REGISTER_MIN_COUNT\])/else if (register_index == REGISTER_MIN_COUNT)/' \
	  $(ECO1_SRC)/rtl/hcu_regs.sv > $(ECO1_HOLD_BAD)/hcu_regs.sv
	sed 's#^build/eco1/src/rtl/hcu_regs.sv$$#$(ECO1_HOLD_BAD)/hcu_regs.sv#' flow/checks/eco1_hold.sby > $(ECO1_HOLD_BAD)/eco1_hold.sby
	grep -qF "$(ECO1_HOLD_BAD)/hcu_regs.sv" $(ECO1_HOLD_BAD)/eco1_hold.sby
	$(EXPECT_FAILURE) --name "eco1 hold with min_count loaded without a write" --says "FAIL min_count" \
	  --log $(ECO1_HOLD_BAD)/eco1_hold.log -- \
	  $(PYTHON) flow/checks/eco1_hold.py --sby $(ECO1_HOLD_BAD)/eco1_hold.sby --out $(ECO1_HOLD_BAD)/run

# Release 1.2: scan stitch of the interrupt-enable register, spare cells and views, as an ECO on release 1.1's layout
# Release 1.1's design, netlist and bench stand unchanged, so the configuration
# reads them from build/eco1.
ECO2 := $(BUILD)/eco2
ECO2_FLOW := $(ECO2)/flow
ECO2_STAMPS := $(ECO2)/stamps
ECO2_LOGS := $(ECO2)/logs
ECO2_PATCHED_DB := $(ECO2_FLOW)/6_1_finish.odb
ECO2_FINAL_DB := $(ECO2_FLOW)/6_final.odb
ECO2_FINAL_GDS := $(ECO2_FLOW)/6_final.gds
ECO2_CHAINS := $(ECO2_FLOW)/reports/scan_chains.txt
ECO2_VIEWS := $(ECO2)/views
ECO2_CHECKS := $(ECO2)/checks
ECO2_SIGNOFF_OUT := $(BUILD)/signoff/eco2
ECO2_SPARES := spare_*
ECO2_OPENROAD = THREADS=$(THREADS) SDC=$(SDC) FLOW_DIR=$(ECO2_FLOW) openroad -no_init -threads $(THREADS) -exit

.PHONY: eco2 eco2-signoff eco2-own-checks eco2-views eco2-compare-views eco2-lock

eco2: $(ECO2_FINAL_GDS)

$(ECO2_STAMPS)/scan_spare.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/scan_spare_eco.tcl eco/eco2/settings.tcl $(FLOW_LIBRARY) \
	  --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(ECO2_STAMPS)/eco.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/eco.tcl flow/coypu_hcu/macro_diodes.tcl flow/scripts/stream.py $(FLOW_LIBRARY) $(SDC) constraints/shift.sdc constraints/common.sdc \
	  --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(ECO2_STAMPS)/views.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/views.tcl $(FLOW_LIBRARY) $(SDC) constraints/shift.sdc constraints/common.sdc \
	  --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

# Register swap and stitch, spare groups, incremental route, antennas and fill
$(ECO2_PATCHED_DB): $(ECO2_STAMPS)/scan_spare.stamp $(ECO1_FINAL_GDS)
	@mkdir -p $(ECO2_FLOW) $(ECO2_LOGS)
	ECO_START=$(ECO1_FINAL_DB) ECO_CHAINS=$(SCAN_CHAINS) ECO_SETTINGS=eco/eco2/settings.tcl $(ECO2_OPENROAD) \
	  flow/coypu_hcu/scan_spare_eco.tcl | tee $(ECO2_LOGS)/6_1_scan_spare_eco.log
	ECO_ANTENNAS=1 ECO_SETTINGS=eco/eco2/settings.tcl $(ECO2_OPENROAD) flow/coypu_hcu/scan_spare_eco.tcl \
	  | tee $(ECO2_LOGS)/6_1_finish.log
	test -s $@ && test -s $(ECO2_CHAINS)

# Timing repair in rounds on the extraction, with release 1.0's ECO script
$(ECO2_FINAL_GDS): $(ECO2_STAMPS)/eco.stamp $(ECO2_PATCHED_DB)
	$(ECO2_OPENROAD) flow/coypu_hcu/eco.tcl | tee $(ECO2_LOGS)/6_final.log
	$(STREAM) --def $(ECO2_FLOW)/6_final.def --out $@ | tee -a $(ECO2_LOGS)/6_final.log

# Netlist of the ECO's layout, for the scan check
$(ECO2_VIEWS)/coypu_hcu.v: $(ECO2_FINAL_GDS)
	@mkdir -p $(ECO2_VIEWS)
	VIEW_CORNER=slow VIEW_ABSTRACT=1 VIEW_DIR=$(ECO2_VIEWS) $(ECO2_OPENROAD) flow/coypu_hcu/views.tcl | tee $(ECO2_LOGS)/views_abstract.log

# Hand-off views, as release 1.0's views target writes them
ECO2_VIEW_OPENROAD = VIEW_DIR=$(ECO2_VIEWS) $(ECO2_OPENROAD)
eco2-views: $(ECO2_VIEWS)/coypu_hcu.gds

$(ECO2_VIEWS)/coypu_hcu.gds: $(ECO2_STAMPS)/views.stamp $(ECO2_VIEWS)/coypu_hcu.v
	@mkdir -p $(ECO2_VIEWS)
	VIEW_CORNER=slow VIEW_CONSTRAINTS=1 $(ECO2_VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(ECO2_LOGS)/views_func.log
	VIEW_CORNER=slow VIEW_CONSTRAINTS=1 $(subst SDC=$(SDC),SDC=constraints/shift.sdc,$(ECO2_VIEW_OPENROAD)) \
	  flow/coypu_hcu/views.tcl | tee $(ECO2_LOGS)/views_shift.log
	VIEW_CORNER=slow $(ECO2_VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(ECO2_LOGS)/views_slow.log
	VIEW_CORNER=typical $(ECO2_VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(ECO2_LOGS)/views_typical.log
	VIEW_CORNER=fast $(ECO2_VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(ECO2_LOGS)/views_fast.log
	cp $(ECO2_CHAINS) $(ECO2_VIEWS)/coypu_hcu.scan_chains.txt
	cp $(ECO2_FINAL_GDS) $@

# Views against the ECO's own timing and layout, with release 1.0's comparison
eco2-compare-views:
	$(MAKE) --no-print-directory compare-views VIEWS=$(ECO2_VIEWS) FLOW=$(ECO2_FLOW)

# Sign-off of the ECO's configuration, its views, then the own checks on its layout
eco2-signoff: $(ECO2_FINAL_GDS) $(ECO2_VIEWS)/coypu_hcu.v $(ECO1_DESIGN) $(ECO1_NETLIST)
	signoff validate signoff/coypu_hcu_eco2.toml
	status=0 ; \
	signoff run -j $(THREADS) signoff/coypu_hcu_eco2.toml $(RECORD) --out $(ECO2_SIGNOFF_OUT) | tee $(ECO2_LOGS)/signoff.log || status=1 ; \
	$(MAKE) --no-print-directory eco2-views || status=1 ; \
	$(MAKE) --no-print-directory eco2-compare-views || status=1 ; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1 ; \
	exit $$status

# Own checks that apply to release 1.2: the register-file hold proof, clock, current, TopMetal2, scan and reset
# The scan check runs with no off-chain list, and the spare flops must stay off
# every chain.
eco2-own-checks:
	@mkdir -p $(ECO2_CHECKS)/logs
	status=0 ; $(MAKE) --no-print-directory check-eco1-hold || status=1 ; \
	$(MAKE) -k --no-print-directory check-clock-final-slow check-clock-final-fast check-current check-topmetal2 check-antenna check-scan \
	  check-reset CHECKS=$(ECO2_CHECKS) FINAL_DB=$(ECO2_FINAL_DB) FINAL_GDS=$(ECO2_FINAL_GDS) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
	  SCAN_NETLIST=$(ECO2_VIEWS)/coypu_hcu.v SCAN_CHAINS=$(ECO2_CHAINS) SCAN_SPARES='$(ECO2_SPARES)' CLOCK_SPARES='$(ECO2_SPARES)' \
	  RESET_DESIGN=$(ECO1_DESIGN) || status=1 ; \
	exit $$status

# Lock check of the ECO's configuration, run in CI
# The bench is release 1.1's, which eco1-bench runs. Where no lock folder lies
# beside the project, the lock check has nothing to compare and a run of it
# alone judges nothing, so the design group runs with it.
eco2-lock: $(ECO1_DESIGN)
	signoff run -j $(THREADS) signoff/coypu_hcu_eco2.toml --only lock,design --out $(BUILD)/signoff/eco2_lock

# Worst setup (slow) and hold (fast) paths through the changed cells in both modes
# A report for the run record, not a check.
ECO2_CHANGED_CELLS := u_regs.full_irq_enable eco1_tap_15 eco1_83 eco2_*
ECO2_PATH_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,eco2-paths-$(mode)-$(corner)))
.PHONY: eco2-report-paths $(ECO2_PATH_REPORTS)

eco2-report-paths: $(ECO2_PATH_REPORTS)

$(ECO2_PATH_REPORTS): eco2-paths-%:
	@mkdir -p $(ECO2)/paths
	PATHS_CORNER=$(lastword $(subst -, ,$*)) PATHS_DB=$(ECO2_FINAL_DB) PATHS_CELLS="$(ECO2_CHANGED_CELLS)" \
	  PATHS_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/$(if $(filter slow,$(lastword $(subst -, ,$*))),slow_1p08V_125C,fast_1p32V_m40C).spef \
	  PATHS_REPORT=$(ECO2)/paths/$*.rpt \
	  $(subst SDC=$(SDC),SDC=constraints/$(firstword $(subst -, ,$*)).sdc,$(CHECK_OPENROAD)) flow/scripts/eco_paths.tcl \
	  | tee $(ECO2)/paths/$*.log

# Picture of the spare groups (green) and the changed cells (red) on release 1.1's placement
.PHONY: eco2-picture
eco2-picture: $(ECO2)/eco2_cells.png

$(ECO2)/eco2_cells.png: $(ECO2_FINAL_GDS) flow/scripts/eco_picture.py
	$(CHECK_ODB_PYTHON) flow/scripts/eco_picture.py dump --db $(ECO2_FINAL_DB) --start $(ECO1_FINAL_DB) \
	  --spares '$(ECO2_SPARES)' --boxes $(ECO2)/eco2_cells.json
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/eco_picture.py draw --boxes $(ECO2)/eco2_cells.json --out $@

# Release 1.2 bad inputs: the new register's chain net cut, a spare flop on a chain, a clocked register taken for a spare
ECO2_BAD := $(ECO2_CHECKS)/cases
.PHONY: bad-input-eco2

bad-input-eco2: $(ECO2_VIEWS)/coypu_hcu.v
	@mkdir -p $(ECO2_BAD)
	position=$$(awk '/^chain/ { chain = $$2; index_in = -1; next } { index_in++ } $$1 == "u_regs.full_irq_enable" { print chain, index_in }' \
	  $(ECO2_CHAINS)) ; test -n "$$position" ; \
	$(PYTHON) tests/cases/checks/break_chain.py $(ECO2_VIEWS)/coypu_hcu.v $(ECO2_CHAINS) $(ECO2_BAD)/cut.v $$position
	chain=$$(awk '/^chain/ { chain = $$2 } $$1 == "u_regs.full_irq_enable" { print chain }' $(ECO2_CHAINS)) ; \
	$(EXPECT_FAILURE) --name "scan with the new register's chain net cut" --says "FAIL chain $$chain" --log $(ECO2_BAD)/cut.log -- \
	  $(PYTHON) flow/checks/scan.py --netlist $(ECO2_BAD)/cut.v --chains $(ECO2_CHAINS) \
	  --liberty $(CELL_LIBERTY) --macro-liberty $(MACRO_LIBERTY) --clock-gate flow/checks/sg13g2_slgcp_1.v \
	  --bench flow/checks/scan_tb.sv --spares '$(ECO2_SPARES)' --threads $(CHECK_THREADS) --out $(ECO2_BAD)/cut
	sed '/^  u_regs.full_irq_enable$$/a\  spare_g00_flop_0' $(ECO2_CHAINS) > $(ECO2_BAD)/spare_chains.txt
	grep -q "spare_g00_flop_0" $(ECO2_BAD)/spare_chains.txt
	$(EXPECT_FAILURE) --name "scan with a spare flop listed on a chain" --says "spare flop spare_g00_flop_0 is listed on chain" \
	  --log $(ECO2_BAD)/spare.log -- \
	  $(PYTHON) flow/checks/scan.py --netlist $(ECO2_VIEWS)/coypu_hcu.v --chains $(ECO2_BAD)/spare_chains.txt \
	  --liberty $(CELL_LIBERTY) --macro-liberty $(MACRO_LIBERTY) --clock-gate flow/checks/sg13g2_slgcp_1.v \
	  --bench flow/checks/scan_tb.sv --spares '$(ECO2_SPARES)' --threads $(CHECK_THREADS) --out $(ECO2_BAD)/spare
	$(EXPECT_FAILURE) --name "clock with a clocked register listed as a spare" \
	  --says "u_regs.full_irq_enable/CLK is listed as a spare but is on the clock tree" --log $(ECO2_BAD)/clock_spare.log -- \
	  env CHECK_CORNER=slow CLOCK_DB=$(ECO2_FINAL_DB) CLOCK_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  CHECK_REPORT=$(ECO2_BAD)/clock_spare.rpt CLOCK_SPARES='u_regs.full_irq_enable' $(CHECK_OPENROAD) flow/checks/clock.tcl

# Release 1.3: histogram freeze bit and ID revision 2, as a metal-only ECO on release 1.2's layout
# The patches in eco/eco3 are applied to a copy of release 1.1's patched
# sources, since release 1.2 changed no RTL.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_FLOW := $(ECO3)/flow
ECO3_STAMPS := $(ECO3)/stamps
ECO3_LOGS := $(ECO3)/logs
ECO3_PATCHES := $(addprefix eco/eco3/,rtl.patch interface.patch bench.patch model.patch)
ECO3_DESIGN := $(ECO3)/design.json
ECO3_RTL := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_SOURCES))
ECO3_NETLIST := $(ECO3)/synth/coypu_hcu.v

.PHONY: eco3-bench

$(ECO3_STAMPS)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO1_SOURCES)

$(ECO3_STAMPS)/synth.stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl $(ECO1_PATCHES) $(ECO3_PATCHES) $(RTL_SOURCES) --set "COEF_WIDTH=$(COEF_WIDTH)" \
	  --set "YOSYS=$(YOSYS_VERSION)"

$(ECO3_DESIGN): $(ECO3_STAMPS)/source.stamp $(ECO1_DESIGN) flow/scripts/eco_design.py
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC) $(ECO3_LOGS)
	cp -r $(addprefix $(ECO1_SRC)/,$(ECO1_COPIED)) $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do echo "eco3: applying $$patch"; patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO3_SRC) < $$patch; done
	$(PYTHON) flow/scripts/eco_design.py --copy $(ECO3_SRC) --out $@

# The patched RTL, synthesized with release 1.0's script
$(ECO3_NETLIST): $(ECO3_STAMPS)/synth.stamp $(ECO3_DESIGN) $(PLATFORM)
	TMPDIR=/tmp THREADS=$(THREADS) COEF_WIDTH=$(COEF_WIDTH) SYNTH_DIR=$(ECO3)/synth RTL_SOURCES="$(ECO3_RTL)" \
	  yosys -q -l $(ECO3_LOGS)/1_synth.log -c flow/synth.tcl
	@grep -A3 "cells$$" $(ECO3)/synth/cells.rpt | head -4

# The patched bench on the patched copy, with the lock, run in CI
eco3-bench: $(ECO3_DESIGN)
	signoff run -j $(THREADS) signoff/coypu_hcu_eco3.toml --only lock,design,bench --out $(BUILD)/signoff/eco3_bench

# Metal-only ECO on release 1.2's final layout
ECO3_ROUTED_DB := $(ECO3_FLOW)/metal_eco_routed.odb
ECO3_FINAL_DB := $(ECO3_FLOW)/6_final.odb
ECO3_FINAL_GDS := $(ECO3_FLOW)/6_final.gds
ECO3_CHAINS := $(ECO3_FLOW)/reports/scan_chains.txt
ECO3_SPARE_FLOPS := $(ECO3_FLOW)/reports/spare_flops.txt
ECO3_VIEWS := $(ECO3)/views
ECO3_CHECKS := $(ECO3)/checks
ECO3_SIGNOFF_OUT := $(BUILD)/signoff/eco3
ECO3_OPENROAD = THREADS=$(THREADS) SDC=$(SDC) FLOW_DIR=$(ECO3_FLOW) openroad -no_init -threads $(THREADS) -exit

.PHONY: eco3 eco3-signoff eco3-own-checks eco3-views eco3-compare-views eco3-masks

eco3: $(ECO3_FINAL_GDS)

$(ECO3_STAMPS)/metal.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/metal_eco.tcl eco/eco3/settings.tcl $(FLOW_LIBRARY) \
	  --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(ECO3_STAMPS)/final.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/metal_eco.tcl flow/scripts/stream.py $(FLOW_LIBRARY) $(SDC) constraints/shift.sdc \
	  constraints/common.sdc --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

$(ECO3_STAMPS)/views.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/views.tcl $(FLOW_LIBRARY) $(SDC) constraints/shift.sdc constraints/common.sdc \
	  --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"

# Spares rewired, the register stitched, the changed nets routed
$(ECO3_ROUTED_DB): $(ECO3_STAMPS)/metal.stamp $(ECO2_FINAL_GDS)
	@mkdir -p $(ECO3_FLOW) $(ECO3_LOGS)
	ECO_START=$(ECO2_FINAL_DB) ECO_CHAINS=$(ECO2_CHAINS) ECO_SETTINGS=eco/eco3/settings.tcl $(ECO3_OPENROAD) \
	  flow/coypu_hcu/metal_eco.tcl | tee $(ECO3_LOGS)/6_1_metal_eco.log
	test -s $@ && test -s $(ECO3_CHAINS) && test -s $(ECO3_SPARE_FLOPS)

# Timing on the ECO's own extraction, the final database and its GDS
$(ECO3_FINAL_GDS): $(ECO3_STAMPS)/final.stamp $(ECO3_ROUTED_DB)
	ECO_FINAL=1 ECO_SETTINGS=eco/eco3/settings.tcl $(ECO3_OPENROAD) flow/coypu_hcu/metal_eco.tcl | tee $(ECO3_LOGS)/6_final.log
	$(STREAM) --def $(ECO3_FLOW)/6_final.def --out $@ | tee -a $(ECO3_LOGS)/6_final.log

# Netlist of the ECO's layout, for the scan check
$(ECO3_VIEWS)/coypu_hcu.v: $(ECO3_FINAL_GDS)
	@mkdir -p $(ECO3_VIEWS)
	VIEW_CORNER=slow VIEW_ABSTRACT=1 VIEW_DIR=$(ECO3_VIEWS) $(ECO3_OPENROAD) flow/coypu_hcu/views.tcl | tee $(ECO3_LOGS)/views_abstract.log

# Hand-off views, as release 1.0's views target writes them
ECO3_VIEW_OPENROAD = VIEW_DIR=$(ECO3_VIEWS) $(ECO3_OPENROAD)
eco3-views: $(ECO3_VIEWS)/coypu_hcu.gds

$(ECO3_VIEWS)/coypu_hcu.gds: $(ECO3_STAMPS)/views.stamp $(ECO3_VIEWS)/coypu_hcu.v
	@mkdir -p $(ECO3_VIEWS)
	VIEW_CORNER=slow VIEW_CONSTRAINTS=1 $(ECO3_VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(ECO3_LOGS)/views_func.log
	VIEW_CORNER=slow VIEW_CONSTRAINTS=1 $(subst SDC=$(SDC),SDC=constraints/shift.sdc,$(ECO3_VIEW_OPENROAD)) \
	  flow/coypu_hcu/views.tcl | tee $(ECO3_LOGS)/views_shift.log
	VIEW_CORNER=slow $(ECO3_VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(ECO3_LOGS)/views_slow.log
	VIEW_CORNER=typical $(ECO3_VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(ECO3_LOGS)/views_typical.log
	VIEW_CORNER=fast $(ECO3_VIEW_OPENROAD) flow/coypu_hcu/views.tcl | tee $(ECO3_LOGS)/views_fast.log
	cp $(ECO3_CHAINS) $(ECO3_VIEWS)/coypu_hcu.scan_chains.txt
	cp $(ECO3_FINAL_GDS) $@

# Views against the ECO's own timing and layout, with release 1.0's comparison
eco3-compare-views:
	$(MAKE) --no-print-directory compare-views VIEWS=$(ECO3_VIEWS) FLOW=$(ECO3_FLOW)

# Sign-off of the ECO's configuration, its views, then the own checks on its layout
eco3-signoff: $(ECO3_FINAL_GDS) $(ECO3_VIEWS)/coypu_hcu.v $(ECO3_DESIGN) $(ECO3_NETLIST)
	signoff validate signoff/coypu_hcu_eco3.toml
	status=0 ; \
	signoff run -j $(THREADS) signoff/coypu_hcu_eco3.toml $(RECORD) --out $(ECO3_SIGNOFF_OUT) | tee $(ECO3_LOGS)/signoff.log || status=1 ; \
	$(MAKE) --no-print-directory eco3-views || status=1 ; \
	$(MAKE) --no-print-directory eco3-compare-views || status=1 ; \
	$(MAKE) --no-print-directory eco3-own-checks || status=1 ; \
	$(MAKE) --no-print-directory eco3-masks || status=1 ; \
	exit $$status

# Own checks that apply to release 1.3: the register-file hold proof, clock, current, TopMetal2, scan and reset
# The freeze register is on a chain and on the clock tree, so the spare lists
# name only the 44 spare flip-flops that stay spares.
eco3-own-checks:
	@mkdir -p $(ECO3_CHECKS)/logs
	status=0 ; $(MAKE) --no-print-directory check-eco3-hold || status=1 ; \
	$(MAKE) -k --no-print-directory check-clock-final-slow check-clock-final-fast check-current check-topmetal2 check-antenna check-scan \
	  check-reset CHECKS=$(ECO3_CHECKS) FINAL_DB=$(ECO3_FINAL_DB) FINAL_GDS=$(ECO3_FINAL_GDS) SIGNOFF_OUT=$(ECO3_SIGNOFF_OUT) \
	  SCAN_NETLIST=$(ECO3_VIEWS)/coypu_hcu.v SCAN_CHAINS=$(ECO3_CHAINS) SCAN_SPARES='$(shell cat $(ECO3_SPARE_FLOPS))' \
	  CLOCK_SPARES='$(shell cat $(ECO3_SPARE_FLOPS))' RESET_DESIGN=$(ECO3_DESIGN) || status=1 ; \
	exit $$status

# Register file hold proof on the patched RTL, with the freeze bit
.PHONY: check-eco3-hold

check-eco3-hold: $(ECO3_DESIGN)
	@mkdir -p $(ECO3_CHECKS)/logs
	$(PYTHON) flow/checks/eco1_hold.py --sby flow/checks/eco3_hold.sby --out $(ECO3_CHECKS)/eco3_hold \
	  | tee $(ECO3_CHECKS)/logs/eco3_hold.log

# Worst setup (slow) and hold (fast) paths through the rewired spares in both modes
# A report for the run record, not a check.
ECO3_CHANGED_CELLS = $(shell sed -n 's/^[a-z0-9_]*: \(spare_g[0-9]*_[a-z0-9]*_[0-9]*\) .*/\1/p' $(ECO3_FLOW)/reports/metal_eco.rpt) \
  _33355_ _34769_ eco1_150
ECO3_PATH_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,eco3-paths-$(mode)-$(corner)))
.PHONY: eco3-report-paths $(ECO3_PATH_REPORTS)

eco3-report-paths: $(ECO3_PATH_REPORTS)

$(ECO3_PATH_REPORTS): eco3-paths-%:
	@mkdir -p $(ECO3)/paths
	PATHS_CORNER=$(lastword $(subst -, ,$*)) PATHS_DB=$(ECO3_FINAL_DB) PATHS_CELLS="$(ECO3_CHANGED_CELLS)" \
	  PATHS_SPEF=$(ECO3_SIGNOFF_OUT)/parasitics/$(if $(filter slow,$(lastword $(subst -, ,$*))),slow_1p08V_125C,fast_1p32V_m40C).spef \
	  PATHS_REPORT=$(ECO3)/paths/$*.rpt \
	  $(subst SDC=$(SDC),SDC=constraints/$(firstword $(subst -, ,$*)).sdc,$(CHECK_OPENROAD)) flow/scripts/eco_paths.tcl \
	  | tee $(ECO3)/paths/$*.log

# Release 1.3 bad inputs: the freeze bit loaded without a write, the used spare flop still named a spare
ECO3_BAD := $(ECO3_CHECKS)/cases
.PHONY: bad-input-eco3

bad-input-eco3: $(ECO3_DESIGN) $(ECO3_VIEWS)/coypu_hcu.v
	@mkdir -p $(ECO3_BAD)
	grep -qF "end else if (write_select[REGISTER_CTRL]) begin" $(ECO3_SRC)/rtl/hcu_regs.sv
	sed '/hist_freeze <= 1.b0;/,/hist_freeze <= register_write_data\[2\];/s/end else if (write_select\[REGISTER_CTRL\])/end else if (register_index == REGISTER_CTRL)/' \
	  $(ECO3_SRC)/rtl/hcu_regs.sv > $(ECO3_BAD)/hcu_regs.sv
	grep -qF "end else if (register_index == REGISTER_CTRL) begin" $(ECO3_BAD)/hcu_regs.sv
	sed 's#^build/eco3/src/rtl/hcu_regs.sv$$#$(ECO3_BAD)/hcu_regs.sv#' flow/checks/eco3_hold.sby > $(ECO3_BAD)/eco3_hold.sby
	grep -qF "$(ECO3_BAD)/hcu_regs.sv" $(ECO3_BAD)/eco3_hold.sby
	$(EXPECT_FAILURE) --name "eco3 hold with the freeze bit loaded without a write" --says "FAIL hist_freeze" \
	  --log $(ECO3_BAD)/eco3_hold.log -- \
	  $(PYTHON) flow/checks/eco1_hold.py --sby $(ECO3_BAD)/eco3_hold.sby --out $(ECO3_BAD)/hold
	register=$$(sed -n 's/^freeze: \(spare_[a-z0-9_]*\) .*/\1/p' $(ECO3_FLOW)/reports/metal_eco.rpt) ; test -n "$$register" ; \
	$(EXPECT_FAILURE) --name "scan with the freeze register named a spare" --says "spare flop $$register is listed on chain" \
	  --log $(ECO3_BAD)/spare.log -- \
	  $(PYTHON) flow/checks/scan.py --netlist $(ECO3_VIEWS)/coypu_hcu.v --chains $(ECO3_CHAINS) \
	  --liberty $(CELL_LIBERTY) --macro-liberty $(MACRO_LIBERTY) --clock-gate flow/checks/sg13g2_slgcp_1.v \
	  --bench flow/checks/scan_tb.sv --spares "$$(cat $(ECO3_SPARE_FLOPS)) $$register" --threads $(CHECK_THREADS) \
	  --out $(ECO3_BAD)/spare ; \
	$(EXPECT_FAILURE) --name "clock with the freeze register named a spare" \
	  --says "$$register/CLK is listed as a spare but is on the clock tree" --log $(ECO3_BAD)/clock_spare.log -- \
	  env CHECK_CORNER=slow CLOCK_DB=$(ECO3_FINAL_DB) CLOCK_SPEF=$(ECO3_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  CHECK_REPORT=$(ECO3_BAD)/clock_spare.rpt CLOCK_SPARES="$$(cat $(ECO3_SPARE_FLOPS)) $$register" $(CHECK_OPENROAD) \
	  flow/checks/clock.tcl

# Layers that differ between release 1.2's and release 1.3's GDS, for the mask order
# A report, not a check: sign-off's frozen check judges the base layers. The
# kit's SRAM cells carry layer 235/4, which neither the layer map nor the layer
# properties name.
eco3-masks: $(ECO3_FINAL_GDS)
	@mkdir -p $(ECO3_CHECKS)/logs
	$(CHECK_TIMEOUT) $(PYTHON_EXE) flow/scripts/mask_diff.py --old $(ECO2_FINAL_GDS) --new $(ECO3_FINAL_GDS) \
	  --layer-map $(LAYER_MAP) --allow-unnamed 235/4 --top coypu_hcu --metal-only --threads $(CHECK_THREADS) \
	  --report $(ECO3_CHECKS)/masks.rpt | tee $(ECO3_CHECKS)/logs/masks.log

# Picture of the used spares and the rewired cells, with their new wires, on release 1.2's placement
.PHONY: eco3-picture
eco3-picture: $(ECO3)/eco3_cells.png

$(ECO3)/eco3_cells.png: $(ECO3_FINAL_GDS) flow/scripts/eco_picture.py
	$(CHECK_ODB_PYTHON) flow/scripts/eco_picture.py dump --db $(ECO3_FINAL_DB) --start $(ECO2_FINAL_DB) \
	  --spares '$(ECO2_SPARES)' --used-file $(ECO3_FLOW)/reports/metal_eco.rpt --rewiring --boxes $(ECO3)/eco3_cells.json
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/eco_picture.py draw --boxes $(ECO3)/eco3_cells.json --legend --out $@

# Release 1.4: the 125 MHz speed grade, implemented anew on release 1.0's outline and pins
# The copy takes release 1.0's sources with the patches of eco/eco1, eco/eco3 and
# grade125, in that order. The speed grade's own stage scripts are the floorplan
# and placement; every other stage runs release 1.0's script with the speed
# grade's settings (flow/coypu_hcu_125/stage.tcl).
GRADE := $(BUILD)/grade125
GRADE_SRC := $(GRADE)/src
GRADE_FLOW := $(GRADE)/flow
GRADE_STAMPS := $(GRADE)/stamps
GRADE_LOGS := $(GRADE)/logs
GRADE_PATCHES := $(addprefix grade125/,rtl.patch design.patch interface.patch)
GRADE_DESIGN := $(GRADE)/design.json
GRADE_RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_SOURCES)) $(GRADE_SRC)/rtl/hcu_init.sv
GRADE_NETLIST := $(GRADE)/synth/coypu_hcu.v
GRADE_SDC := constraints/func_125.sdc
GRADE_LIBRARY := $(FLOW_LIBRARY) flow/coypu_hcu_125/setup.tcl flow/coypu_hcu_125/stage.tcl
GRADE_OPENROAD = THREADS=$(THREADS) SDC=$(GRADE_SDC) FLOW_DIR=$(GRADE_FLOW) openroad -no_init -threads $(THREADS) -exit
GRADE_RUN = $(GRADE_OPENROAD) flow/coypu_hcu_125/stage.tcl
GRADE_SET = --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"
GRADE_FLOORPLAN_DB := $(GRADE_FLOW)/2_floorplan.odb
GRADE_GLOBAL_PLACE_DB := $(GRADE_FLOW)/3_1_place_gp.odb
GRADE_SCAN_DB := $(GRADE_FLOW)/3_2_place_scan.odb
GRADE_PLACE_DB := $(GRADE_FLOW)/3_place.odb
GRADE_TREE_DB := $(GRADE_FLOW)/4_1_cts.odb
GRADE_CTS_DB := $(GRADE_FLOW)/4_cts.odb
GRADE_GLOBAL_ROUTE_DB := $(GRADE_FLOW)/5_1_grt.odb
GRADE_ROUTE_DB := $(GRADE_FLOW)/5_2_route.odb
GRADE_FINISH_DB := $(GRADE_FLOW)/6_1_finish.odb
GRADE_FINISH_GDS := $(GRADE_FLOW)/6_1_finish.gds
GRADE_FINAL_DB := $(GRADE_FLOW)/6_final.odb
GRADE_FINAL_GDS := $(GRADE_FLOW)/6_final.gds
GRADE_CHAINS := $(GRADE_FLOW)/reports/scan_chains.txt
GRADE_VIEWS := $(GRADE)/views
GRADE_CHECKS := $(GRADE)/checks
GRADE_SIGNOFF_OUT := $(BUILD)/signoff/grade125
GRADE_SPARES := spare_g*_flop_*

.PHONY: grade125 grade125-synth grade125-floorplan grade125-global-place grade125-place grade125-cts grade125-global-route \
  grade125-route grade125-bench grade125-signoff grade125-views grade125-compare-views grade125-report-paths \
  grade125-picture grade125-own-checks grade125-flow-ci grade125-early

grade125: $(GRADE_FINAL_GDS)
grade125-synth: $(GRADE_NETLIST)
grade125-floorplan: $(GRADE_FLOORPLAN_DB)
grade125-global-place: $(GRADE_GLOBAL_PLACE_DB)
grade125-place: $(GRADE_PLACE_DB)
grade125-cts: $(GRADE_CTS_DB)
grade125-global-route: $(GRADE_GLOBAL_ROUTE_DB)
grade125-route: $(GRADE_ROUTE_DB)

# Content stamps
$(GRADE_STAMPS)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO3_PATCHES) $(GRADE_PATCHES) $(ECO1_SOURCES)

$(GRADE_STAMPS)/synth.stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl $(ECO1_PATCHES) $(ECO3_PATCHES) grade125/rtl.patch $(RTL_SOURCES) \
	  --set "COEF_WIDTH=$(COEF_WIDTH)" --set "YOSYS=$(YOSYS_VERSION)"

$(GRADE_STAMPS)/floorplan.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu_125/floorplan.tcl $(GRADE_LIBRARY) $(GRADE_SDC) $(GRADE_SET)

$(GRADE_STAMPS)/global_place.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/global_place.tcl $(GRADE_LIBRARY) $(GRADE_SDC) $(GRADE_SET)

$(GRADE_STAMPS)/scan.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/scan.tcl $(GRADE_LIBRARY) $(GRADE_SDC) constraints/shift.sdc constraints/common.sdc $(GRADE_SET)

$(GRADE_STAMPS)/place.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu_125/place.tcl flow/coypu_hcu_125/spares.tcl $(GRADE_LIBRARY) $(GRADE_SDC) $(GRADE_SET)

$(GRADE_STAMPS)/cts.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/clock.tcl $(GRADE_LIBRARY) $(GRADE_SDC) $(GRADE_SET)

$(GRADE_STAMPS)/cts_repair.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu_125/clock_repair.tcl flow/coypu_hcu_125/repair.tcl flow/coypu_hcu/shift_hold.tcl \
	  $(GRADE_LIBRARY) $(GRADE_SDC) constraints/shift.sdc constraints/common.sdc $(GRADE_SET)

$(GRADE_STAMPS)/global_route.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu_125/global_route.tcl flow/coypu_hcu_125/repair.tcl flow/coypu_hcu/macro_diodes.tcl $(GRADE_LIBRARY) $(GRADE_SDC) $(GRADE_SET)

$(GRADE_STAMPS)/route.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/route.tcl $(GRADE_LIBRARY) $(GRADE_SET)

$(GRADE_STAMPS)/finish.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/finish.tcl flow/scripts/stream.py $(GRADE_LIBRARY) $(GRADE_SET)

$(GRADE_STAMPS)/eco.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/eco.tcl flow/coypu_hcu/macro_diodes.tcl flow/scripts/stream.py $(GRADE_LIBRARY) $(GRADE_SDC) constraints/shift.sdc \
	  constraints/common.sdc $(GRADE_SET)

$(GRADE_STAMPS)/views.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/views.tcl $(GRADE_LIBRARY) $(GRADE_SDC) constraints/shift.sdc constraints/common.sdc $(GRADE_SET)

# Patched copy of the sources
$(GRADE_DESIGN): $(GRADE_STAMPS)/source.stamp flow/scripts/eco_design.py
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC) $(GRADE_LOGS)
	cp -r $(ECO1_COPIED) $(GRADE_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES) $(GRADE_PATCHES); do echo "grade125: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(GRADE_SRC) < $$patch; done
	$(PYTHON) flow/scripts/eco_design.py --copy $(GRADE_SRC) --out $@

# Synthesis of the patched RTL with release 1.0's script
# The copy is remade whenever a document changes, so the netlist follows only
# the content of the RTL and its patches.
$(GRADE_NETLIST): $(GRADE_STAMPS)/synth.stamp $(PLATFORM) | $(GRADE_DESIGN)
	TMPDIR=/tmp THREADS=$(THREADS) COEF_WIDTH=$(COEF_WIDTH) SYNTH_DIR=$(GRADE)/synth RTL_SOURCES="$(GRADE_RTL)" \
	  yosys -q -l $(GRADE_LOGS)/1_synth.log -c flow/synth.tcl
	@grep -A3 "cells$$" $(GRADE)/synth/cells.rpt | head -4

# Floorplan on release 1.0's outline and pins, scan and power grid
$(GRADE_FLOORPLAN_DB): $(GRADE_STAMPS)/floorplan.stamp $(GRADE_NETLIST) $(FLOORPLAN_DB)
	@mkdir -p $(GRADE_LOGS)
	$(GRADE_OPENROAD) flow/coypu_hcu_125/floorplan.tcl | tee $(GRADE_LOGS)/2_floorplan.log

$(GRADE_GLOBAL_PLACE_DB): $(GRADE_STAMPS)/global_place.stamp $(GRADE_FLOORPLAN_DB)
	GRADE_STAGE=flow/coypu_hcu/global_place.tcl $(GRADE_RUN) | tee $(GRADE_LOGS)/3_1_place_gp.log

$(GRADE_SCAN_DB): $(GRADE_STAMPS)/scan.stamp $(GRADE_GLOBAL_PLACE_DB)
	GRADE_STAGE=flow/coypu_hcu/scan.tcl $(GRADE_RUN) | tee $(GRADE_LOGS)/3_2_place_scan.log

$(GRADE_PLACE_DB): $(GRADE_STAMPS)/place.stamp $(GRADE_SCAN_DB)
	$(GRADE_OPENROAD) flow/coypu_hcu_125/place.tcl | tee $(GRADE_LOGS)/3_place.log

$(GRADE_TREE_DB): $(GRADE_STAMPS)/cts.stamp $(GRADE_PLACE_DB)
	GRADE_STAGE=flow/coypu_hcu/clock.tcl $(GRADE_RUN) | tee $(GRADE_LOGS)/4_1_cts.log

$(GRADE_CTS_DB): $(GRADE_STAMPS)/cts_repair.stamp $(GRADE_TREE_DB)
	$(GRADE_OPENROAD) flow/coypu_hcu_125/clock_repair.tcl | tee $(GRADE_LOGS)/4_2_cts_repair.log
	GRADE_STAGE=flow/coypu_hcu/shift_hold.tcl $(GRADE_RUN) | tee $(GRADE_LOGS)/4_cts.log

$(GRADE_GLOBAL_ROUTE_DB): $(GRADE_STAMPS)/global_route.stamp $(GRADE_CTS_DB)
	$(GRADE_OPENROAD) flow/coypu_hcu_125/global_route.tcl | tee $(GRADE_LOGS)/5_1_grt.log

$(GRADE_ROUTE_DB): $(GRADE_STAMPS)/route.stamp $(GRADE_GLOBAL_ROUTE_DB)
	GRADE_STAGE=flow/coypu_hcu/route.tcl $(GRADE_RUN) | tee $(GRADE_LOGS)/5_2_route.log

$(GRADE_FINISH_GDS): $(GRADE_STAMPS)/finish.stamp $(GRADE_ROUTE_DB)
	GRADE_STAGE=flow/coypu_hcu/finish.tcl $(GRADE_RUN) | tee $(GRADE_LOGS)/6_1_finish.log
	$(STREAM) --def $(GRADE_FLOW)/6_1_finish.def --out $@ | tee -a $(GRADE_LOGS)/6_1_finish.log

$(GRADE_FINAL_GDS): $(GRADE_STAMPS)/eco.stamp $(GRADE_FINISH_GDS)
	GRADE_STAGE=flow/coypu_hcu/eco.tcl $(GRADE_RUN) | tee $(GRADE_LOGS)/6_final.log
	$(STREAM) --def $(GRADE_FLOW)/6_final.def --out $@ | tee -a $(GRADE_LOGS)/6_final.log

# The locked bench on the speed grade's copy, with the lock, run in CI
grade125-bench: $(GRADE_DESIGN)
	signoff run -j $(THREADS) signoff/coypu_hcu_125.toml --only lock,design,bench --out $(BUILD)/signoff/grade125_bench

# Hand-off views, as release 1.0's views target writes them
GRADE_VIEW_RUN = VIEW_DIR=$(GRADE_VIEWS) GRADE_STAGE=flow/coypu_hcu/views.tcl $(GRADE_RUN)
grade125-views: $(GRADE_VIEWS)/coypu_hcu.gds

$(GRADE_VIEWS)/coypu_hcu.v: $(GRADE_FINAL_GDS)
	@mkdir -p $(GRADE_VIEWS)
	VIEW_CORNER=slow VIEW_ABSTRACT=1 $(GRADE_VIEW_RUN) | tee $(GRADE_LOGS)/views_abstract.log

# The views name each mode's constraints after the file that they come from, so
# the speed grade's func constraints are read from a copy named func.sdc.
$(GRADE_VIEWS)/coypu_hcu.gds: $(GRADE_STAMPS)/views.stamp $(GRADE_VIEWS)/coypu_hcu.v
	@mkdir -p $(GRADE)/constraints
	cp $(GRADE_SDC) $(GRADE)/constraints/func.sdc
	cp constraints/common.sdc $(GRADE)/constraints/common.sdc
	VIEW_CORNER=slow VIEW_CONSTRAINTS=1 $(subst SDC=$(GRADE_SDC),SDC=$(GRADE)/constraints/func.sdc,$(GRADE_VIEW_RUN)) \
	  | tee $(GRADE_LOGS)/views_func.log
	VIEW_CORNER=slow VIEW_CONSTRAINTS=1 $(subst SDC=$(GRADE_SDC),SDC=constraints/shift.sdc,$(GRADE_VIEW_RUN)) \
	  | tee $(GRADE_LOGS)/views_shift.log
	VIEW_CORNER=slow $(GRADE_VIEW_RUN) | tee $(GRADE_LOGS)/views_slow.log
	VIEW_CORNER=typical $(GRADE_VIEW_RUN) | tee $(GRADE_LOGS)/views_typical.log
	VIEW_CORNER=fast $(GRADE_VIEW_RUN) | tee $(GRADE_LOGS)/views_fast.log
	cp $(GRADE_CHAINS) $(GRADE_VIEWS)/coypu_hcu.scan_chains.txt
	cp $(GRADE_FINAL_GDS) $@

# Views against the speed grade's own timing and layout
grade125-compare-views:
	$(MAKE) --no-print-directory compare-views VIEWS=$(GRADE_VIEWS) FLOW=$(GRADE_FLOW) SDC=$(GRADE_SDC)

# The speed grade's pins against release 1.3's abstract
# The target stops when a pin differs, since the speed grade must drop into
# release 1.3's place in the chip. It builds release 1.3's views if they are missing.
.PHONY: grade125-compare-release13
grade125-compare-release13: $(ECO3_VIEWS)/coypu_hcu.gds $(GRADE_VIEWS)/coypu_hcu.gds
	@mkdir -p $(GRADE_VIEWS)/compare_release13
	COMPARE_STEP=pins COMPARE_DIR=$(GRADE_VIEWS)/compare_release13 VIEW_DIR=$(ECO3_VIEWS) FLOW_DIR=$(GRADE_FLOW) \
	  $(CHECK_OPENROAD) flow/scripts/compare_views.tcl | tee $(GRADE_VIEWS)/compare_release13/pins.log
	grep -q "block terminals, 0 differ, same size" $(GRADE_VIEWS)/compare_release13/pins.log
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) flow/scripts/lib_compare.py --old $(ECO3_VIEWS)/coypu_hcu_$$corner.lib --new $(GRADE_VIEWS)/coypu_hcu_$$corner.lib \
	    --report $(GRADE_VIEWS)/compare_release13/liberty_$$corner.rpt || exit 1 ; \
	done

# Sign-off of the speed grade, its views, then the own checks on its layout
grade125-signoff: $(GRADE_FINAL_GDS) $(GRADE_VIEWS)/coypu_hcu.v $(GRADE_DESIGN) $(GRADE_NETLIST)
	signoff validate signoff/coypu_hcu_125.toml
	status=0 ; \
	signoff run -j $(THREADS) signoff/coypu_hcu_125.toml $(RECORD) --out $(GRADE_SIGNOFF_OUT) | tee $(GRADE_LOGS)/signoff.log || status=1 ; \
	$(MAKE) --no-print-directory grade125-views || status=1 ; \
	$(MAKE) --no-print-directory grade125-compare-views || status=1 ; \
	$(MAKE) --no-print-directory grade125-own-checks || status=1 ; \
	exit $$status

# Own checks on the speed grade's layout
# The outline is release 1.0's by construction, so the floorplan check compares
# it, and every pin, with release 1.0's floorplan instead of the 52 % target.
GRADE_CHECK_VARS = CHECKS=$(GRADE_CHECKS) FLOW=$(GRADE_FLOW) SDC=$(GRADE_SDC) PLACE_DB=$(GRADE_PLACE_DB) \
  CLOCK_DB=$(GRADE_CTS_DB) GRT_DB=$(GRADE_GLOBAL_ROUTE_DB) FINISH_DB=$(GRADE_FINISH_DB) FINAL_DB=$(GRADE_FINAL_DB) \
  FINAL_GDS=$(GRADE_FINAL_GDS) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) SCAN_NETLIST=$(GRADE_VIEWS)/coypu_hcu.v \
  SCAN_CHAINS=$(GRADE_CHAINS) SCAN_SPARES='$(GRADE_SPARES)' CLOCK_SPARES='$(GRADE_SPARES)' RESET_DESIGN=$(GRADE_DESIGN) \
  MARGIN_SETUP=flow/coypu_hcu_125/setup.tcl MARGIN_RECORD=runs/grade125_setup_margin.rst \
  CORRELATION_RECORD=runs/grade125_correlation.rst MARGINS_FROM="$(GRADE_MARGINS_FROM)"
GRADE_MARGINS_FROM := run R55's routed layout before the ECO (the layout of run R54)

grade125-own-checks:
	@mkdir -p $(GRADE_CHECKS)/logs
	status=0 ; $(MAKE) --no-print-directory grade125-floorplan-check CHECK_DB=$(GRADE_PLACE_DB) || status=1 ; \
	$(MAKE) --no-print-directory check-grade125-hold || status=1 ; \
	$(MAKE) --no-print-directory check-grade125-proofs || status=1 ; \
	$(MAKE) -k --no-print-directory check-clock check-current check-topmetal2 check-antenna check-correlation check-margin \
	  check-scan check-reset $(GRADE_CHECK_VARS) || status=1 ; \
	exit $$status

grade125-floorplan-check:
	@mkdir -p $(GRADE_LOGS)
	THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit -python flow/scripts/floorplan_check.py \
	  --db $(CHECK_DB) --floorplan $(GRADE_FLOW)/2_1_floorplan.odb --setup flow/coypu_hcu_125/setup.tcl \
	  --reference $(FLOORPLAN_DB) | tee $(GRADE_LOGS)/floorplan_check.log

# Synthesis through global placement with its checks, and the early sign-off, run in CI
grade125-flow-ci: $(GRADE_GLOBAL_PLACE_DB)
	CHECK_DB=$(GRADE_GLOBAL_PLACE_DB) CHECK_LEGAL=0 $(GRADE_OPENROAD) flow/lib/checks.tcl | tee $(GRADE_LOGS)/ci_checks.log
	$(MAKE) --no-print-directory grade125-floorplan-check CHECK_DB=$(GRADE_GLOBAL_PLACE_DB)

grade125-early: $(GRADE_GLOBAL_PLACE_DB)
	signoff run -j $(THREADS) signoff/coypu_hcu_125.toml --early $(GRADE_GLOBAL_PLACE_DB) --out $(BUILD)/signoff/grade125_early

# Worst setup paths at the slow corner and hold paths at the fast one, with cell locations
grade125-report-paths:
	$(MAKE) --no-print-directory report-paths FINAL_DB=$(GRADE_FINAL_DB) SDC=$(GRADE_SDC) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
	  PATHS_DIR=$(GRADE_CHECKS)

# Layout picture
grade125-picture: $(GRADE)/layout.png

$(GRADE)/layout.png: $(GRADE_FINAL_DB) flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(GRADE_FINAL_DB) PICTURE=$@ PICTURE_WIDTH=1000 $(GRADE_OPENROAD) flow/lib/picture.tcl \
	  | tee $(GRADE_LOGS)/picture.log
	@test -s $@

# Register file hold proof on the speed grade's copy
# The speed grade's register file clocks the interrupt level on the free clock,
# so its clock gate opens only for a write, the end of a rebuild, a timeout or
# a reset, and the proof shows that every other flop holds in all other cycles.
GRADE_HOLD_SBY := $(GRADE_CHECKS)/grade125_hold.sby
.PHONY: check-grade125-hold grade125-bad-inputs bad-input-grade125

$(GRADE_HOLD_SBY): flow/checks/eco3_hold.sby $(GRADE_DESIGN)
	@mkdir -p $(GRADE_CHECKS)
	sed 's#^build/eco3/src/rtl/hcu_regs.sv$$#$(GRADE_SRC)/rtl/hcu_regs.sv#' $< > $@
	grep -qF "$(GRADE_SRC)/rtl/hcu_regs.sv" $@

check-grade125-hold: $(GRADE_HOLD_SBY)
	@mkdir -p $(GRADE_CHECKS)/logs
	$(PYTHON) flow/checks/eco1_hold.py --sby $(GRADE_HOLD_SBY) --out $(GRADE_CHECKS)/grade125_hold \
	  | tee $(GRADE_CHECKS)/logs/grade125_hold.log

# Bad inputs of the speed grade's own checks
# The checks that the speed grade shares with release 1.0 are shown failing by
# make own-checks-bad-inputs on release 1.0's data. Their targets build release
# 1.0's databases, so they are not run again here with the speed grade's folder,
# which would aim release 1.0's stage rules at the speed grade's databases. The
# speed grade's own cases: a pin moved off release 1.0's place, and the freeze
# register loaded without a write in the hold proof.
GRADE_BAD := $(GRADE_CHECKS)/cases

grade125-bad-inputs: bad-input-grade125

bad-input-grade125: $(GRADE_HOLD_SBY)
	@mkdir -p $(GRADE_BAD)
	$(CHECK_ODB_PYTHON) tests/cases/checks/move_pin.py $(GRADE_PLACE_DB) $(GRADE_BAD)/moved_pin.odb "hwdata[7]" 4.8
	$(EXPECT_FAILURE) --name "floorplan with a pin moved off release 1.0's place" --says "FAIL every signal pin as in" \
	  --log $(GRADE_BAD)/moved_pin.log -- \
	  env THREADS=$(CHECK_THREADS) openroad -no_init -threads $(CHECK_THREADS) -exit -python flow/scripts/floorplan_check.py \
	  --db $(GRADE_BAD)/moved_pin.odb --floorplan $(GRADE_FLOW)/2_1_floorplan.odb --setup flow/coypu_hcu_125/setup.tcl \
	  --reference $(FLOORPLAN_DB)
	grep -qF "end else if (write_select[REGISTER_CTRL]) begin" $(GRADE_SRC)/rtl/hcu_regs.sv
	sed '/hist_freeze <= 1.b0;/,/hist_freeze <= register_write_data\[2\];/s/end else if (write_select\[REGISTER_CTRL\])/end else if (register_index == REGISTER_CTRL)/' \
	  $(GRADE_SRC)/rtl/hcu_regs.sv > $(GRADE_BAD)/hcu_regs.sv
	grep -qF "end else if (register_index == REGISTER_CTRL) begin" $(GRADE_BAD)/hcu_regs.sv
	sed 's#^$(GRADE_SRC)/rtl/hcu_regs.sv$$#$(GRADE_BAD)/hcu_regs.sv#' $(GRADE_HOLD_SBY) > $(GRADE_BAD)/grade125_hold.sby
	grep -qF "$(GRADE_BAD)/hcu_regs.sv" $(GRADE_BAD)/grade125_hold.sby
	$(EXPECT_FAILURE) --name "speed grade hold with the freeze bit loaded without a write" --says "FAIL hist_freeze" \
	  --log $(GRADE_BAD)/grade125_hold.log -- \
	  $(PYTHON) flow/checks/eco1_hold.py --sby $(GRADE_BAD)/grade125_hold.sby --out $(GRADE_BAD)/hold

# Proofs of the speed grade's pipeline changes on its patched copy
# The copy must exist, but its date is not compared, so that a mutant planted in
# it is proved as it stands.
.PHONY: check-grade125-proofs
check-grade125-proofs: | $(GRADE_DESIGN)
	@mkdir -p $(GRADE_CHECKS)/logs
	$(PYTHON) flow/checks/grade125_proofs.py --sby flow/checks/grade125.sby --out $(GRADE_CHECKS)/proofs \
	  | tee $(GRADE_CHECKS)/logs/grade125_proofs.log

# Release 1.5, the low-power build
# Release 1.3's function at 115 MHz with clock gates planned from the workload's
# activity, implemented from synthesis on release 1.0's outline and pins. The
# speed grade's stage scripts run with this build's settings.
LP := $(BUILD)/lp
LP_SRC := $(LP)/src
LP_FLOW := $(LP)/flow
LP_STAMPS := $(LP)/stamps
LP_LOGS := $(LP)/logs
LP_PATCHES := lp/rtl.patch
LP_DESIGN := $(LP)/design.json
LP_RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_SOURCES))
LP_NETLIST := $(LP)/synth/coypu_hcu.v
LP_SDC := constraints/func.sdc
LP_LIBRARY := $(FLOW_LIBRARY) flow/coypu_hcu_125/setup.tcl flow/coypu_hcu_lp/setup.tcl flow/coypu_hcu_lp/stage.tcl
LP_OPENROAD = THREADS=$(THREADS) SDC=$(LP_SDC) FLOW_DIR=$(LP_FLOW) openroad -no_init -threads $(THREADS) -exit
LP_RUN = $(LP_OPENROAD) flow/coypu_hcu_lp/stage.tcl
LP_SET = --set "THREADS=$(THREADS)" --set "OPENROAD=$(OPENROAD_VERSION)"
LP_FLOORPLAN_DB := $(LP_FLOW)/2_floorplan.odb
LP_GLOBAL_PLACE_DB := $(LP_FLOW)/3_1_place_gp.odb
LP_SCAN_DB := $(LP_FLOW)/3_2_place_scan.odb
LP_PLACE_DB := $(LP_FLOW)/3_place.odb
LP_TREE_DB := $(LP_FLOW)/4_1_cts.odb
LP_CTS_DB := $(LP_FLOW)/4_cts.odb
LP_GLOBAL_ROUTE_DB := $(LP_FLOW)/5_1_grt.odb
LP_ROUTE_DB := $(LP_FLOW)/5_2_route.odb
LP_FINISH_DB := $(LP_FLOW)/6_1_finish.odb
LP_FINISH_GDS := $(LP_FLOW)/6_1_finish.gds
LP_FINAL_DB := $(LP_FLOW)/6_final.odb
LP_FINAL_GDS := $(LP_FLOW)/6_final.gds
LP_CHAINS := $(LP_FLOW)/reports/scan_chains.txt
LP_VIEWS := $(LP)/views
LP_CHECKS := $(LP)/checks
LP_SIGNOFF_OUT := $(BUILD)/signoff/lp
LP_SPARES := spare_g*_flop_*

.PHONY: lp lp-synth lp-floorplan lp-global-place lp-place lp-cts lp-global-route lp-route lp-bench lp-signoff lp-views \
  lp-compare-views lp-compare-release13 lp-report-paths lp-picture lp-power lp-lockstep lp-own-checks lp-flow-ci lp-early \
  lp-floorplan-check lp-bad-inputs

lp: $(LP_FINAL_GDS)
lp-synth: $(LP_NETLIST)
lp-floorplan: $(LP_FLOORPLAN_DB)
lp-global-place: $(LP_GLOBAL_PLACE_DB)
lp-place: $(LP_PLACE_DB)
lp-cts: $(LP_CTS_DB)
lp-global-route: $(LP_GLOBAL_ROUTE_DB)
lp-route: $(LP_ROUTE_DB)

# Content stamps
$(LP_STAMPS)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO3_PATCHES) $(LP_PATCHES) $(ECO1_SOURCES)

$(LP_STAMPS)/synth.stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl $(ECO1_PATCHES) $(ECO3_PATCHES) $(LP_PATCHES) $(RTL_SOURCES) \
	  --set "COEF_WIDTH=$(COEF_WIDTH)" --set "YOSYS=$(YOSYS_VERSION)"

$(LP_STAMPS)/floorplan.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu_125/floorplan.tcl $(LP_LIBRARY) $(LP_SDC) $(LP_SET)

$(LP_STAMPS)/global_place.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/global_place.tcl $(LP_LIBRARY) $(LP_SDC) $(LP_SET)

$(LP_STAMPS)/scan.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/scan.tcl $(LP_LIBRARY) $(LP_SDC) constraints/shift.sdc constraints/common.sdc $(LP_SET)

$(LP_STAMPS)/place.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu_125/place.tcl flow/coypu_hcu_125/spares.tcl $(LP_LIBRARY) $(LP_SDC) $(LP_SET)

$(LP_STAMPS)/cts.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu_lp/clock.tcl $(LP_LIBRARY) $(LP_SDC) $(LP_SET)

$(LP_STAMPS)/cts_repair.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu_125/clock_repair.tcl flow/coypu_hcu_125/repair.tcl flow/coypu_hcu/shift_hold.tcl \
	  $(LP_LIBRARY) $(LP_SDC) constraints/shift.sdc constraints/common.sdc $(LP_SET)

$(LP_STAMPS)/global_route.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu_125/global_route.tcl flow/coypu_hcu_125/repair.tcl flow/coypu_hcu/macro_diodes.tcl $(LP_LIBRARY) $(LP_SDC) $(LP_SET)

$(LP_STAMPS)/route.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/route.tcl $(LP_LIBRARY) $(LP_SET)

$(LP_STAMPS)/finish.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/finish.tcl flow/scripts/stream.py $(LP_LIBRARY) $(LP_SET)

$(LP_STAMPS)/eco.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/eco.tcl flow/coypu_hcu/macro_diodes.tcl flow/coypu_hcu_lp/reroute.tcl flow/scripts/spef_islands.py flow/lib/extract.tcl \
	  flow/scripts/stream.py $(LP_LIBRARY) $(LP_SDC) constraints/shift.sdc constraints/common.sdc $(LP_SET)

$(LP_STAMPS)/views.stamp: FORCE
	@$(STAMP) $@ flow/coypu_hcu/views.tcl $(LP_LIBRARY) $(LP_SDC) constraints/shift.sdc constraints/common.sdc $(LP_SET)

# Patched copy of the sources
$(LP_DESIGN): $(LP_STAMPS)/source.stamp flow/scripts/eco_design.py
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC) $(LP_LOGS)
	cp -r $(ECO1_COPIED) $(LP_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES) $(LP_PATCHES); do echo "lp: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(LP_SRC) < $$patch; done
	$(PYTHON) flow/scripts/eco_design.py --copy $(LP_SRC) --out $@

# Synthesis of the patched RTL with release 1.0's script
$(LP_NETLIST): $(LP_STAMPS)/synth.stamp $(PLATFORM) | $(LP_DESIGN)
	TMPDIR=/tmp THREADS=$(THREADS) COEF_WIDTH=$(COEF_WIDTH) SYNTH_DIR=$(LP)/synth RTL_SOURCES="$(LP_RTL)" \
	  yosys -q -l $(LP_LOGS)/1_synth.log -c flow/synth.tcl
	@grep -A3 "cells$$" $(LP)/synth/cells.rpt | head -4

# Floorplan on release 1.0's outline and pins, with the speed grade's script
$(LP_FLOORPLAN_DB): $(LP_STAMPS)/floorplan.stamp $(LP_NETLIST) $(FLOORPLAN_DB)
	@mkdir -p $(LP_LOGS)
	LP_STAGE=flow/coypu_hcu_125/floorplan.tcl $(LP_RUN) | tee $(LP_LOGS)/2_floorplan.log

$(LP_GLOBAL_PLACE_DB): $(LP_STAMPS)/global_place.stamp $(LP_FLOORPLAN_DB)
	LP_STAGE=flow/coypu_hcu/global_place.tcl $(LP_RUN) | tee $(LP_LOGS)/3_1_place_gp.log

$(LP_SCAN_DB): $(LP_STAMPS)/scan.stamp $(LP_GLOBAL_PLACE_DB)
	LP_STAGE=flow/coypu_hcu/scan.tcl $(LP_RUN) | tee $(LP_LOGS)/3_2_place_scan.log

$(LP_PLACE_DB): $(LP_STAMPS)/place.stamp $(LP_SCAN_DB)
	LP_STAGE=flow/coypu_hcu_125/place.tcl $(LP_RUN) | tee $(LP_LOGS)/3_place.log

$(LP_TREE_DB): $(LP_STAMPS)/cts.stamp $(LP_PLACE_DB)
	$(LP_OPENROAD) flow/coypu_hcu_lp/clock.tcl | tee $(LP_LOGS)/4_1_cts.log

$(LP_CTS_DB): $(LP_STAMPS)/cts_repair.stamp $(LP_TREE_DB)
	LP_STAGE=flow/coypu_hcu_125/clock_repair.tcl $(LP_RUN) | tee $(LP_LOGS)/4_2_cts_repair.log
	LP_STAGE=flow/coypu_hcu/shift_hold.tcl $(LP_RUN) | tee $(LP_LOGS)/4_cts.log

$(LP_GLOBAL_ROUTE_DB): $(LP_STAMPS)/global_route.stamp $(LP_CTS_DB)
	LP_STAGE=flow/coypu_hcu_125/global_route.tcl $(LP_RUN) | tee $(LP_LOGS)/5_1_grt.log

$(LP_ROUTE_DB): $(LP_STAMPS)/route.stamp $(LP_GLOBAL_ROUTE_DB)
	LP_STAGE=flow/coypu_hcu/route.tcl $(LP_RUN) | tee $(LP_LOGS)/5_2_route.log

$(LP_FINISH_GDS): $(LP_STAMPS)/finish.stamp $(LP_ROUTE_DB)
	LP_STAGE=flow/coypu_hcu/finish.tcl $(LP_RUN) | tee $(LP_LOGS)/6_1_finish.log
	$(STREAM) --def $(LP_FLOW)/6_1_finish.def --out $@ | tee -a $(LP_LOGS)/6_1_finish.log

# The timing ECO, then a new route of any net whose extraction leaves a pin open
$(LP_FINAL_GDS): $(LP_STAMPS)/eco.stamp $(LP_FINISH_GDS)
	LP_STAGE=flow/coypu_hcu/eco.tcl $(LP_RUN) | tee $(LP_LOGS)/6_final.log
	$(LP_OPENROAD) flow/coypu_hcu_lp/reroute.tcl | tee $(LP_LOGS)/6_final_reroute.log
	$(STREAM) --def $(LP_FLOW)/6_final.def --out $@ | tee -a $(LP_LOGS)/6_final.log

# The locked bench on the low-power copy, with the lock, run in CI
lp-bench: $(LP_DESIGN)
	signoff run -j $(THREADS) signoff/coypu_hcu_lp.toml --only lock,design,bench --out $(BUILD)/signoff/lp_bench

# Hand-off views, as release 1.0's views target writes them, one corner a session
LP_VIEW_RUN = VIEW_DIR=$(LP_VIEWS) LP_STAGE=flow/coypu_hcu/views.tcl $(LP_RUN)
lp-views: $(LP_VIEWS)/coypu_hcu.gds

$(LP_VIEWS)/coypu_hcu.v: $(LP_FINAL_GDS)
	@mkdir -p $(LP_VIEWS)
	VIEW_CORNER=slow VIEW_ABSTRACT=1 $(LP_VIEW_RUN) | tee $(LP_LOGS)/views_abstract.log

$(LP_VIEWS)/coypu_hcu.gds: $(LP_STAMPS)/views.stamp $(LP_VIEWS)/coypu_hcu.v
	VIEW_CORNER=slow VIEW_CONSTRAINTS=1 $(LP_VIEW_RUN) | tee $(LP_LOGS)/views_func.log
	VIEW_CORNER=slow VIEW_CONSTRAINTS=1 $(subst SDC=$(LP_SDC),SDC=constraints/shift.sdc,$(LP_VIEW_RUN)) \
	  | tee $(LP_LOGS)/views_shift.log
	VIEW_CORNER=slow $(LP_VIEW_RUN) | tee $(LP_LOGS)/views_slow.log
	VIEW_CORNER=typical $(LP_VIEW_RUN) | tee $(LP_LOGS)/views_typical.log
	VIEW_CORNER=fast $(LP_VIEW_RUN) | tee $(LP_LOGS)/views_fast.log
	cp $(LP_CHAINS) $(LP_VIEWS)/coypu_hcu.scan_chains.txt
	cp $(LP_FINAL_GDS) $@

# Views against the build's own timing and layout
lp-compare-views:
	$(MAKE) --no-print-directory compare-views VIEWS=$(LP_VIEWS) FLOW=$(LP_FLOW) SDC=$(LP_SDC)

# Pins against release 1.3's abstract, and the Liberty views against release 1.3's
# The target stops when a pin differs, since the build must drop into release
# 1.3's place in the chip. It builds release 1.3's views if they are missing.
lp-compare-release13: $(ECO3_VIEWS)/coypu_hcu.gds $(LP_VIEWS)/coypu_hcu.gds
	@mkdir -p $(LP_VIEWS)/compare_release13
	COMPARE_STEP=pins COMPARE_DIR=$(LP_VIEWS)/compare_release13 VIEW_DIR=$(ECO3_VIEWS) FLOW_DIR=$(LP_FLOW) \
	  $(CHECK_OPENROAD) flow/scripts/compare_views.tcl | tee $(LP_VIEWS)/compare_release13/pins.log
	grep -q "block terminals, 0 differ, same size" $(LP_VIEWS)/compare_release13/pins.log
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) flow/scripts/lib_compare.py --old $(ECO3_VIEWS)/coypu_hcu_$$corner.lib --new $(LP_VIEWS)/coypu_hcu_$$corner.lib \
	    --report $(LP_VIEWS)/compare_release13/liberty_$$corner.rpt || exit 1 ; \
	done

# Sign-off of the build, its views, then the own checks on its layout
# The power breakdown (make lp-power) reads release 1.3's sign-off as well, which
# make signoff runs in its other chain, so it is one of the targets after both chains.
lp-signoff: $(LP_FINAL_GDS) $(LP_VIEWS)/coypu_hcu.v $(LP_DESIGN) $(LP_NETLIST)
	signoff validate signoff/coypu_hcu_lp.toml
	status=0 ; \
	signoff run -j $(THREADS) signoff/coypu_hcu_lp.toml $(RECORD) --out $(LP_SIGNOFF_OUT) | tee $(LP_LOGS)/signoff.log || status=1 ; \
	$(MAKE) --no-print-directory lp-views || status=1 ; \
	$(MAKE) --no-print-directory lp-compare-views || status=1 ; \
	$(MAKE) --no-print-directory lp-own-checks || status=1 ; \
	exit $$status

# Own checks on the build's layout
LP_CHECK_VARS = CHECKS=$(LP_CHECKS) FLOW=$(LP_FLOW) SDC=$(LP_SDC) PLACE_DB=$(LP_PLACE_DB) \
  CLOCK_DB=$(LP_CTS_DB) GRT_DB=$(LP_GLOBAL_ROUTE_DB) FINISH_DB=$(LP_FINISH_DB) FINAL_DB=$(LP_FINAL_DB) \
  FINAL_GDS=$(LP_FINAL_GDS) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) SCAN_NETLIST=$(LP_VIEWS)/coypu_hcu.v \
  SCAN_CHAINS=$(LP_CHAINS) SCAN_SPARES='$(LP_SPARES)' CLOCK_SPARES='$(LP_SPARES)' RESET_DESIGN=$(LP_DESIGN) \
  MARGIN_SETUP=flow/coypu_hcu_lp/setup.tcl MARGIN_RECORD=runs/lp_setup_margin.rst \
  CORRELATION_RECORD=runs/lp_correlation.rst MARGINS_FROM="$(LP_MARGINS_FROM)"
LP_MARGINS_FROM := release 1.0's margins (run R24's routed layout before the ECO)

lp-own-checks:
	@mkdir -p $(LP_CHECKS)/logs
	status=0 ; $(MAKE) --no-print-directory lp-floorplan-check CHECK_DB=$(LP_PLACE_DB) || status=1 ; \
	$(MAKE) --no-print-directory check-lp-gating || status=1 ; \
	$(MAKE) --no-print-directory lp-lockstep || status=1 ; \
	$(MAKE) -k --no-print-directory check-clock check-current check-topmetal2 check-antenna check-correlation check-margin \
	  check-scan check-reset $(LP_CHECK_VARS) || status=1 ; \
	exit $$status

lp-floorplan-check:
	@mkdir -p $(LP_LOGS)
	THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit -python flow/scripts/floorplan_check.py \
	  --db $(CHECK_DB) --floorplan $(LP_FLOW)/2_1_floorplan.odb --setup flow/coypu_hcu_lp/setup.tcl \
	  --reference $(FLOORPLAN_DB) | tee $(LP_LOGS)/floorplan_check.log

# Synthesis through global placement with its checks, and the early sign-off, run in CI
lp-flow-ci: $(LP_GLOBAL_PLACE_DB)
	CHECK_DB=$(LP_GLOBAL_PLACE_DB) CHECK_LEGAL=0 $(LP_OPENROAD) flow/lib/checks.tcl | tee $(LP_LOGS)/ci_checks.log
	$(MAKE) --no-print-directory lp-floorplan-check CHECK_DB=$(LP_GLOBAL_PLACE_DB)

lp-early: $(LP_GLOBAL_PLACE_DB)
	signoff run -j $(THREADS) signoff/coypu_hcu_lp.toml --early $(LP_GLOBAL_PLACE_DB) --out $(BUILD)/signoff/lp_early

# Worst setup paths at the slow corner and hold paths at the fast one, with cell locations
lp-report-paths:
	$(MAKE) --no-print-directory report-paths FINAL_DB=$(LP_FINAL_DB) SDC=$(LP_SDC) SIGNOFF_OUT=$(LP_SIGNOFF_OUT) \
	  PATHS_DIR=$(LP_CHECKS)

# Layout picture
lp-picture: $(LP)/layout.png

$(LP)/layout.png: $(LP_FINAL_DB) flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(LP_FINAL_DB) PICTURE=$@ PICTURE_WIDTH=1000 $(LP_OPENROAD) flow/lib/picture.tcl \
	  | tee $(LP_LOGS)/picture.log
	@test -s $@

# Workload power by group and unit, from sign-off's runs of release 1.3 and of this build
# Each breakdown reads a sign-off run folder, so release 1.3's needs make eco3-signoff
# and this build's make lp-signoff first.
LP_POWER := $(LP)/power

lp-power:
	@mkdir -p $(LP_POWER)
	for level in eco3 lp; do \
	  test -s $(BUILD)/signoff/$$level/report.json || { echo "lp-power: $(BUILD)/signoff/$$level has no sign-off run"; exit 1; } ; \
	  POWER_DB=$(BUILD)/signoff/$$level/layout/final.odb POWER_TREE=$(LP_POWER)/$${level}_tree.tsv \
	    $(CHECK_OPENROAD) flow/scripts/clock_levels.tcl | tee $(LP_POWER)/$${level}_tree.log ; \
	done
	$(PYTHON) flow/scripts/power_breakdown.py --signoff $(BUILD)/signoff/eco3 --tree $(LP_POWER)/eco3_tree.tsv \
	  --out $(LP_POWER)/release13.rst --title "Release 1.3 workload power"
	$(PYTHON) flow/scripts/power_breakdown.py --signoff $(BUILD)/signoff/lp --tree $(LP_POWER)/lp_tree.tsv \
	  --out $(LP_POWER)/lp.rst --title "Release 1.5 workload power"
	$(MAKE) --no-print-directory lp-idle-power IDLE_LEVEL=eco3 IDLE_SOURCE=$(ECO3_DESIGN) IDLE_SYNTH_LOG=$(LOGS)/1_synth.log \
	  IDLE_REGISTERS="--register spare_g28_flop_0=u_regs.hist_freeze"
	$(MAKE) --no-print-directory lp-idle-power IDLE_LEVEL=lp IDLE_SOURCE=$(LP_DESIGN) IDLE_SYNTH_LOG=$(LP_LOGS)/1_synth.log

# Idle power estimate of a sign-off run's layout, with the register state of an idle RTL run
# Release 1.3's freeze register was taken from a spare by its ECO, so its name
# is given to the state mapping.
IDLE_RUN = $(BUILD)/signoff/$(IDLE_LEVEL)
IDLE_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(sort $(wildcard $(IDLE_RUN)/power/macro*.lib))

.PHONY: lp-idle-power
lp-idle-power:
	@mkdir -p $(LP_POWER)/idle_$(IDLE_LEVEL)
	$(PYTHON) flow/scripts/idle_state.py --design $(IDLE_SOURCE) --netlist $(IDLE_RUN)/layout/final.v \
	  --liberty $(IDLE_LIBS) --synth-log $(IDLE_SYNTH_LOG) $(IDLE_REGISTERS) --threads $(CHECK_THREADS) \
	  --work $(LP_POWER)/idle_$(IDLE_LEVEL) --out $(LP_POWER)/idle_$(IDLE_LEVEL)/duty.tcl | tee $(LP_POWER)/idle_$(IDLE_LEVEL).log
	IDLE_DB=$(IDLE_RUN)/layout/final.odb IDLE_SPEF=$(IDLE_RUN)/parasitics/typ_1p20V_25C.spef \
	  IDLE_SDC="$(IDLE_RUN)/power/mode.sdc $(IDLE_RUN)/power/ports.sdc" IDLE_LIBS="$(IDLE_LIBS)" \
	  IDLE_DUTY=$(LP_POWER)/idle_$(IDLE_LEVEL)/duty.tcl IDLE_OUT=$(LP_POWER)/idle_$(IDLE_LEVEL).tsv \
	  $(CHECK_OPENROAD) flow/scripts/idle_power.tcl | tee -a $(LP_POWER)/idle_$(IDLE_LEVEL).log

# Lockstep test of release 1.3's RTL against this build's
# Both patched copies must exist, but their dates are not compared, so that a
# mutant planted in the build's copy is run as it stands.
LP_LOCKSTEP_CYCLES ?= 200000

lp-lockstep: | $(ECO3_DESIGN) $(LP_DESIGN)
	@mkdir -p $(LP_CHECKS)/logs
	$(PYTHON) flow/checks/lockstep.py --reference $(ECO3_SRC)/rtl --design $(LP_SRC)/rtl --cycles $(LP_LOCKSTEP_CYCLES) \
	  --threads $(CHECK_THREADS) --out $(LP_CHECKS)/lockstep | tee $(LP_CHECKS)/logs/lockstep.log

# Clock gate activity on the bench's workload
# The patched copy must exist and is not remade here, so that a mutant planted in
# it is run as it stands, even when a document changed since it was made.
.PHONY: check-lp-gating
check-lp-gating:
	@test -s $(LP_DESIGN) || { echo "check-lp-gating: $(LP_DESIGN) is missing, run make $(LP_DESIGN)"; exit 1; }
	@mkdir -p $(LP_CHECKS)/logs
	$(PYTHON) flow/checks/gating.py --design $(LP_DESIGN) --limits flow/checks/gating_limits.tsv --threads $(CHECK_THREADS) \
	  --out $(LP_CHECKS)/gating | tee $(LP_CHECKS)/logs/gating.log

# Bad inputs of the build's own checks
# The checks that the build shares with release 1.0 are shown failing by make
# own-checks-bad-inputs on release 1.0's data, and are not run again here on this
# build's folder, which would aim release 1.0's stage rules at its databases.
LP_BAD := $(LP_CHECKS)/cases

lp-bad-inputs: | $(LP_DESIGN)
	@mkdir -p $(LP_BAD)
	$(CHECK_ODB_PYTHON) tests/cases/checks/move_pin.py $(LP_PLACE_DB) $(LP_BAD)/moved_pin.odb "hwdata[7]" 4.8
	$(EXPECT_FAILURE) --name "floorplan with a pin moved off release 1.0's place" --says "FAIL every signal pin as in" \
	  --log $(LP_BAD)/moved_pin.log -- \
	  env THREADS=$(CHECK_THREADS) openroad -no_init -threads $(CHECK_THREADS) -exit -python flow/scripts/floorplan_check.py \
	  --db $(LP_BAD)/moved_pin.odb --floorplan $(LP_FLOW)/2_1_floorplan.odb --setup flow/coypu_hcu_lp/setup.tcl \
	  --reference $(FLOORPLAN_DB)
	$(CHECK_ODB_PYTHON) tests/cases/checks/empty_gate.py $(LP_CTS_DB) $(LP_BAD)/empty_gate.odb u_datapath.u_lane0.u_read_gate.u_cell
	$(EXPECT_FAILURE) --name "clock tree with a gate that drives no register" --says "no register behind the gate" \
	  --log $(LP_BAD)/empty_gate.log -- \
	  env CHECK_CORNER=slow CLOCK_DB=$(LP_BAD)/empty_gate.odb CHECK_REPORT=$(LP_BAD)/empty_gate.rpt $(CHECK_OPENROAD) \
	  flow/checks/clock.tcl
	bash tests/cases/lockstep/run_bad_input.sh $(LP_BAD)/lockstep
	THREADS=$(CHECK_THREADS) bash tests/cases/lp/run_gating_bad_inputs.sh
	sh tests/cases/power/run_bad_inputs.sh $(BUILD)/signoff/eco3 $(LP_BAD)/power
	sh tests/cases/power/run_idle_bad_inputs.sh $(BUILD)/signoff/lp $(LP_DESIGN) $(LP_LOGS)/1_synth.log $(LP_BAD)/idle
