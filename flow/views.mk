# hand-off views of the routed block
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_WORK ?= $(VIEWS_DIR)-work
# one thread a session, so that make -j 3 runs three sessions beside a routing run
VIEW_OPENROAD := VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) FLOW_THREADS=1 openroad -no_init -no_splash -exit -threads 1

# each model with its early view, for a top's hold checks (flow/views.tcl says why)
VIEW_LIBERTY := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS_DIR)/sbc_$(mode)_$(corner).lib \
	$(VIEWS_DIR)/sbc_$(mode)_$(corner)_early.lib))
VIEW_SPEF := $(foreach corner,ss tt ff,$(VIEWS_DIR)/sbc_$(corner).spef)
VIEW_SDC := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS_DIR)/$(mode)_$(corner).sdc))
VIEW_FILES := $(VIEWS_DIR)/sbc.gds $(VIEWS_DIR)/sbc.lef $(VIEWS_DIR)/sbc.v $(VIEWS_DIR)/sbc_power.v $(VIEW_LIBERTY) $(VIEW_SPEF) \
	$(VIEW_SDC)
VIEW_INPUTS := $(BUILD_DIR)/final.odb $(VIEWS_WORK)/views.inputs

.PHONY: views check-views check-views-damaged

views: check-views

$(VIEWS_WORK):
	mkdir -p $@

$(VIEWS_WORK)/views.inputs: flow/views.tcl flow/sessions.tcl $(SETUP) FORCE | $(VIEWS_WORK) ; $(stamp)

# gds without the stream's dates, written with the final database
$(VIEWS_DIR)/sbc.gds: $(BUILD_DIR)/final.odb
	@mkdir -p $(@D)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); options = db.SaveLayoutOptions(); \
		options.gds2_write_timestamps = False; layout.write(sys.argv[2], options)' $(BUILD_DIR)/final.gds $@.part
	mv $@.part $@

$(VIEWS_DIR)/sbc.lef $(VIEWS_DIR)/sbc.v $(VIEWS_DIR)/sbc_power.v &: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW_STEP=abstract $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/abstract.log > /dev/null
	@grep "^views:" $(VIEWS_WORK)/abstract.log

# the kit has one rc rule set, so the three corners' files are equal
$(VIEWS_DIR)/sbc_%.spef: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW_STEP=spef VIEW_CORNER=$* $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/spef_$*.log > /dev/null

# timing models, a session for each mode and corner
# their sdc is the mode's without the ports' drivers and loads, because write_timing_model counts a clock port's driver
# into every arc and adds an output's load to its clock-to-output table a second time (11 ps at SS on the stream port)
$(VIEWS_WORK)/func.sdc: $(SDC_FILE)
$(VIEWS_WORK)/shift.sdc: $(SHIFT_SDC_FILE)
$(VIEWS_WORK)/func.sdc $(VIEWS_WORK)/shift.sdc: | $(VIEWS_WORK)
	grep -v -E '^(set_driving_cell|set_load) ' $< > $@
	! grep -q -E 'set_driving_cell|set_load' $@

define view_model
	@mkdir -p $(VIEWS_DIR)
	VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$(2) $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/$(1)_$(2).log > /dev/null
	@grep "^views:" $(VIEWS_WORK)/$(1)_$(2).log
endef

# the layout's clock-to-output arrivals at the mode's own output load, which the early view is moved to
define view_arrivals
$(VIEWS_WORK)/sbc_$(1)_$(2).arrivals: $(VIEW_INPUTS) $(3)
	VIEW_STEP=arrivals VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $$(VIEWS_WORK)/arrivals_$(1)_$(2).log > /dev/null
	@grep "^views:" $$(VIEWS_WORK)/arrivals_$(1)_$(2).log
endef
$(foreach corner,ss ff,$(eval $(call view_arrivals,func,$(corner),$(SDC_FILE))))
$(foreach corner,ss ff,$(eval $(call view_arrivals,shift,$(corner),$(SHIFT_SDC_FILE))))

# a session writes the model and its early view together
define view_rule
$(VIEWS_DIR)/sbc_$(1)_$(2).lib $(VIEWS_DIR)/sbc_$(1)_$(2)_early.lib &: $(VIEW_INPUTS) $(VIEWS_WORK)/$(1).sdc \
		$(VIEWS_WORK)/sbc_$(1)_$(2).arrivals
	$$(call view_model,$(1),$(2))
endef
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call view_rule,$(mode),$(corner)))))

# constraints as delivered, written from a timing session of each mode and corner
# the project's sdc sources the sign-off installation's helper to pick each port budget's reference register, which a
# top's tools do not have; the session resolves it on the layout and writes plain constraints
define view_sdc
$(VIEWS_DIR)/$(1)_$(2).sdc: $(VIEW_INPUTS) $(3)
	@mkdir -p $$(@D)
	VIEW_STEP=sdc VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $$(VIEWS_WORK)/sdc_$(1)_$(2).log > /dev/null
	@grep "^views:" $$(VIEWS_WORK)/sdc_$(1)_$(2).log
endef
$(foreach corner,ss ff,$(eval $(call view_sdc,func,$(corner),$(SDC_FILE))))
$(foreach corner,ss ff,$(eval $(call view_sdc,shift,$(corner),$(SHIFT_SDC_FILE))))

# read back, three flat timing sessions at a time
check-views: $(VIEW_FILES) scripts/check_views.py
	python3 scripts/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_WORK)/check --layout $(BUILD_DIR)/final.odb --jobs 3 \
		2>&1 | tee $(VIEWS_WORK)/check.log

# the read-back seen failing: damaged copies of the views must fail it
check-views-damaged: $(VIEW_FILES)
	tests/views_damaged/run.sh $(VIEWS_DIR) $(BUILD_DIR)/final.odb build/views_damaged
