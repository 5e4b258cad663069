SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR ?= build/sbc
export RTL_FILES ?= $(wildcard rtl/*.v)
export SDC_FILE ?= constraints/func.sdc
export SHIFT_SDC_FILE ?= constraints/shift.sdc
export ABC_PERIOD ?= 1000
export TMPDIR ?= /tmp
export TERM ?= dumb

OPENROAD := openroad -no_init -no_splash -exit -threads 4
# routing at a fixed count of its own, since results repeat only at the same count
ROUTE_THREADS ?= 12
ECO_THREADS ?= 12
LOGS := $(BUILD_DIR)/logs
SETUP := flow/setup.tcl
SIGNOFF_J ?= 4
# the function checks in CI: the mutants bound CI at -j 4 (3,580 s of 4,022 in run r07's CI)
CI_FUNCTION_J ?= 8

# A stage is redone when the content of its inputs changes, not their dates: a checkout
# laid anew has new dates while build/ keeps its databases. Each stage's stamp holds the
# hashes of its inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(LOGS)
	@sha256sum $(filter-out FORCE,$^) | awk '{print $$1}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
$(BUILD_DIR)/synth.inputs: flow/synth.tcl $(RTL_FILES) FORCE ; $(stamp)
$(BUILD_DIR)/floorplan.inputs: flow/floorplan.tcl $(SETUP) FORCE ; $(stamp)
$(BUILD_DIR)/pdn.inputs: flow/pdn.tcl $(SETUP) FORCE ; $(stamp)
$(BUILD_DIR)/place.inputs: flow/place.tcl $(SETUP) $(SDC_FILE) FORCE ; $(stamp)
$(BUILD_DIR)/scan.inputs: flow/scan.tcl $(SETUP) $(SDC_FILE) FORCE ; $(stamp)
$(BUILD_DIR)/cts.inputs: flow/cts.tcl $(SETUP) $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE ; $(stamp)
$(BUILD_DIR)/hold.inputs: flow/hold.tcl flow/shift_hold.tcl flow/sessions.tcl $(SETUP) $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE ; $(stamp)
$(BUILD_DIR)/route.inputs: flow/route.tcl $(SETUP) $(SDC_FILE) FORCE ; $(stamp)
$(BUILD_DIR)/eco.inputs: flow/eco.tcl flow/eco_plan.tcl flow/eco_route.tcl flow/trims.tcl flow/sessions.tcl $(SETUP) $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE ; $(stamp)
$(BUILD_DIR)/eco_fix.inputs: flow/eco_fix_extract.tcl flow/eco_fix.tcl flow/eco_fix_route.tcl flow/eco_fix_report.tcl flow/sessions.tcl $(SETUP) $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE ; $(stamp)
$(BUILD_DIR)/final.inputs: flow/finish.tcl $(SETUP) $(SDC_FILE) FORCE ; $(stamp)

.PHONY: all synth floorplan pdn place scan cts hold route eco_fix finish ci ci-model ci-sims ci-function ci-place ci-early picture signoff own-checks eco clean

all: finish

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
scan: $(BUILD_DIR)/scan.odb
cts: $(BUILD_DIR)/cts.odb
hold: $(BUILD_DIR)/hold.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
eco_fix: $(BUILD_DIR)/eco_fix.odb
finish: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null
	@awk '/ cells$$/ {print "cells", $$1; exit}' $(BUILD_DIR)/synth_stat.txt

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs $(BUILD_DIR)/synth.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log > /dev/null
	@grep -E "^(scan|cell area)|IFP-0104" $(LOGS)/floorplan.log || true

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.inputs $(BUILD_DIR)/floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log > /dev/null
	@grep -E "PSM-00" $(LOGS)/pdn.log || true

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.inputs $(BUILD_DIR)/pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log > /dev/null
	@grep -E "^(worst|tns|Design area)" $(LOGS)/place.log || true

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.inputs $(BUILD_DIR)/place.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log > /dev/null
	@grep -E "^(chain|clock|worst|tns)" $(LOGS)/scan.log || true

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.inputs $(BUILD_DIR)/scan.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log > /dev/null
	@grep -E "^(latency|clock|worst|tns|Design area)" $(LOGS)/cts.log || true

$(BUILD_DIR)/hold.odb: $(BUILD_DIR)/hold.inputs $(BUILD_DIR)/cts.odb
	$(OPENROAD) flow/hold.tcl 2>&1 | tee $(LOGS)/hold.log > /dev/null
	@grep -E "^(latency|worst|tns|Design area)" $(LOGS)/hold.log || true
	$(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOGS)/shift_hold.log > /dev/null
	@grep -E "^(clock|worst|tns|Design area)" $(LOGS)/shift_hold.log || true

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.inputs $(BUILD_DIR)/hold.odb
	FLOW_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 | tee $(LOGS)/route.log > /dev/null
	@grep -E "^(clock|worst|tns|Design area|global route|detailed routing)|Total .*[0-9]+ +[0-9]+|Number of violations" $(LOGS)/route.log | tail -40 || true

# repairs on the routed layout with extracted parasitics, then a full reroute: the trims are planned first, in a
# session of their own for each mode, then func repairs at FF, then shift's hold repair and the route
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.inputs $(BUILD_DIR)/route.odb
	for mode in func shift; do \
		PLAN_MODE=$$mode $(OPENROAD) flow/eco_plan.tcl 2>&1 | tee $(LOGS)/eco_plan_$$mode.log > /dev/null || exit 1; \
		grep -E "^eco_plan" $(LOGS)/eco_plan_$$mode.log || true; \
	done
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log > /dev/null
	@grep -E "^(clock|worst|tns|eco)" $(LOGS)/eco.log | tail -20 || true
	FLOW_THREADS=$(ECO_THREADS) openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/eco_route.tcl 2>&1 | tee $(LOGS)/eco_route.log > /dev/null
	@grep -E "^(worst|tns|eco_route|Design area)|Number of violations" $(LOGS)/eco_route.log | tail -20 || true

# the last repairs on the ECO's routed layout, routed incrementally, then each mode at each corner read back as
# sign-off reads it, four sessions side by side
$(BUILD_DIR)/eco_fix.odb: $(BUILD_DIR)/eco_fix.inputs $(BUILD_DIR)/eco.odb
	$(OPENROAD) flow/eco_fix_extract.tcl > $(LOGS)/eco_fix_extract.log 2>&1
	FLOW_THREADS=$(ECO_THREADS) openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/eco_fix.tcl 2>&1 | tee $(LOGS)/eco_fix.log > /dev/null
	@grep -E "^eco_fix" $(LOGS)/eco_fix.log | tail -40 || true
	FLOW_THREADS=$(ECO_THREADS) openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/eco_fix_route.tcl 2>&1 | tee $(LOGS)/eco_fix_route.log > /dev/null
	@grep -E "^eco_fix|Number of violations" $(LOGS)/eco_fix_route.log | tail -10 || true
	for mode in func shift; do for corner in ss ff; do \
		REPORT_MODE=$$mode REPORT_CORNER=$$corner $(OPENROAD) flow/eco_fix_report.tcl > $(LOGS)/eco_fix_$${mode}_$$corner.log 2>&1 & \
	done; done; status=0; for job in 1 2 3 4; do wait -n || status=1; done; exit $$status
	@cat $(LOGS)/eco_fix_*_*.log | grep "^eco_fix" || true

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.inputs $(BUILD_DIR)/eco_fix.odb
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log > /dev/null
	@grep -E "^(clock|worst|tns|latency|Design area)|^\[(ERROR|WARNING)\]|PSM-0" $(LOGS)/finish.log || true

# synthesis through the stitched placement, then the sign-off style checks
ci-place: $(BUILD_DIR)/scan.odb
	CHECK_SDC=$(SDC_FILE) $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(LOGS)/check_func.log
	CHECK_SDC=$(SHIFT_SDC_FILE) $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(LOGS)/check_shift.log
	CHECK_ODB=$(BUILD_DIR)/scan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# the README's test command, run by CI
# the function checks and the layout part are independent and run side by side; placement bounds the time
ci:
	$(MAKE) --no-print-directory -j 5 --output-sync=target ci-model ci-sims ci-function ci-place ci-early

ci-model:
	python3 model/check_model.py --quick
	python3 model/make_cases.py --check

ci-sims:
	tests/divider_phase/run.sh build/divider_phase 1
	tests/reset_x/run.sh build/reset_x

ci-function:
	signoff run signoff/sbc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(CI_FUNCTION_J)

ci-early: $(BUILD_DIR)/scan.odb
	signoff run signoff/sbc.toml --early $(BUILD_DIR)/scan.odb --out build/signoff/ci-early -j $(SIGNOFF_J)

# the final layout's picture for runs/ and the README, without fillers and taps
picture: $(BUILD_DIR)/final.odb
	PICTURE_ODB=$(BUILD_DIR)/final.odb PICTURE_BOXES=$(BUILD_DIR)/picture.txt $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1
	python3 scripts/layout_picture.py $(BUILD_DIR)/picture.txt $(BUILD_DIR)/final.png 800

# hand-off views: make views
include flow/views.mk

# the whole sign-off from a clean checkout: the views first, since the command holds the committed ones equal to them,
# then the command with its figures written to runs/signoff.csv, the project's own checks of what the command does not
# measure, and the views read back; every step runs, and the target fails if any of them failed
signoff: $(BUILD_DIR)/final.odb $(VIEW_FILES)
	status=0; \
	signoff run signoff/sbc.toml --record --out build/signoff/sbc -j $(SIGNOFF_J) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

own-checks: $(BUILD_DIR)/final.odb
	status=0; \
	CHECK_ODB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/final_floorplan.log || status=1; \
	for corner in ss ff; do \
		CHECK_ODB=$(BUILD_DIR)/final.odb CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(LOGS)/final_clocks_$$corner.log || status=1; \
	done; \
	tests/scan_shift/run.sh build/scan_shift $(BUILD_DIR)/final.odb || status=1; \
	tests/reset_x/run.sh build/reset_x || status=1; \
	tests/divider_phase/run.sh build/divider_phase 1 || status=1; \
	exit $$status


clean:
	rm -rf $(BUILD_DIR)
