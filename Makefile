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
LOGS := $(BUILD_DIR)/logs
SETUP := flow/setup.tcl

.PHONY: all synth floorplan pdn place scan cts hold route finish ci-place eco clean

all: finish

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
scan: $(BUILD_DIR)/scan.odb
cts: $(BUILD_DIR)/cts.odb
hold: $(BUILD_DIR)/hold.odb
route: $(BUILD_DIR)/route.odb
finish: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/synth.v: flow/synth.tcl $(RTL_FILES)
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null
	@awk '/ cells$$/ {print "cells", $$1; exit}' $(BUILD_DIR)/synth_stat.txt

$(BUILD_DIR)/floorplan.odb: flow/floorplan.tcl $(SETUP) $(BUILD_DIR)/synth.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log > /dev/null
	@grep -E "^(scan|cell area)|IFP-0104" $(LOGS)/floorplan.log || true

$(BUILD_DIR)/pdn.odb: flow/pdn.tcl $(SETUP) $(BUILD_DIR)/floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log > /dev/null
	@grep -E "PSM-00" $(LOGS)/pdn.log || true

$(BUILD_DIR)/place.odb: flow/place.tcl $(SETUP) $(SDC_FILE) $(BUILD_DIR)/pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log > /dev/null
	@grep -E "^(worst|tns|Design area)" $(LOGS)/place.log || true

$(BUILD_DIR)/scan.odb: flow/scan.tcl $(SETUP) $(SDC_FILE) $(BUILD_DIR)/place.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log > /dev/null
	@grep -E "^(chain|clock|worst|tns)" $(LOGS)/scan.log || true

$(BUILD_DIR)/cts.odb: flow/cts.tcl $(SETUP) $(SDC_FILE) $(BUILD_DIR)/scan.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log > /dev/null
	@grep -E "^(latency|clock|worst|tns)" $(LOGS)/cts.log || true

$(BUILD_DIR)/hold.odb: flow/hold.tcl $(SETUP) $(SDC_FILE) $(BUILD_DIR)/cts.odb
	$(OPENROAD) flow/hold.tcl 2>&1 | tee $(LOGS)/hold.log > /dev/null
	@grep -E "^(latency|worst|tns)" $(LOGS)/hold.log || true

$(BUILD_DIR)/route.odb: flow/route.tcl $(SETUP) $(SDC_FILE) $(BUILD_DIR)/hold.odb
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log > /dev/null
	@grep -E "^(clock|worst|tns)|GRT-0096|DRT-0199" $(LOGS)/route.log || true

$(BUILD_DIR)/final.odb: flow/finish.tcl $(SETUP) $(SDC_FILE) $(BUILD_DIR)/route.odb
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log > /dev/null
	@grep -E "^(clock|worst|tns)" $(LOGS)/finish.log || true

# synthesis through the stitched placement, then the sign-off style checks
ci-place: $(BUILD_DIR)/scan.odb
	CHECK_SDC=$(SDC_FILE) $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(LOGS)/check_func.log
	CHECK_SDC=$(SHIFT_SDC_FILE) $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(LOGS)/check_shift.log
	CHECK_ODB=$(BUILD_DIR)/scan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# one round on the finished layout, with sign-off's parasitics in ECO_SPEF_DIR (ss.spef and ff.spef)
eco: $(BUILD_DIR)/final.odb
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log > /dev/null
	@grep -E "^(clock|eco)" $(LOGS)/eco.log || true

clean:
	rm -rf $(BUILD_DIR)
