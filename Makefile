LEVEL ?= replica
LEVELS := replica rosefinch
STAGES := synth floorplan power_grid place cts route finish
PNR_STAGES := floorplan power_grid place cts route finish
BUILD := build
THREADS := 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
# The chip top reads the replica's abstract and timing views where the replica's flow writes them.
REPLICA_VIEWS ?= $(BUILD)/replica/views
export FLOW_HOME
export PDK_ROOT
export REPLICA_VIEWS

include tools/flow.mk
-include tools/checks.mk

.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:
.PHONY: all ci-flow eqcheck eqcheck-synth image image-final views gds signoff clean-level FORCE $(STAGES) \
        $(foreach level,$(LEVELS),$(addsuffix -$(level),$(STAGES) equivalence equivalence-synth image image-final \
          views gds signoff))

all: place

# STAGE OUTPUTS
synth_output := synth.v
floorplan_output := floorplan.odb
power_grid_output := power_grid.odb
place_output := place.odb
cts_output := cts.odb
route_output := route.odb
finish_output := final.odb

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates: each stage keeps a record of the hashes of
# its inputs and its command, which is rewritten only when that record differs.
rtl_files := $(sort $(wildcard rtl/*.v rtl/*.sv rtl/*.vh rtl/*.svh))
common_files := $(filter-out flow/common/image.tcl,$(sort $(wildcard flow/common/*.tcl)))
# From the clock tree on, every mode is timed at two corners by the level's scene script.
scene_files = $(wildcard flow/$(1)/scenes.tcl)

synth_inputs = $(rtl_files) constraints/$(1).sdc $(SYNTH_SCRIPT)
floorplan_inputs = $(BUILD)/$(1)/synth.v constraints/$(1).sdc $(common_files) flow/$(1)/floorplan.tcl $(PNR_HOOK)
power_grid_inputs = $(BUILD)/$(1)/floorplan.odb $(common_files) flow/$(1)/power_grid.tcl $(PNR_HOOK)
place_inputs = $(BUILD)/$(1)/power_grid.odb constraints/$(1).sdc $(common_files) flow/$(1)/place.tcl $(PNR_HOOK)
cts_inputs = $(BUILD)/$(1)/place.odb constraints/$(1).sdc $(common_files) $(call scene_files,$(1)) flow/$(1)/cts.tcl \
  $(PNR_HOOK)
route_inputs = $(BUILD)/$(1)/cts.odb constraints/$(1).sdc $(common_files) $(call scene_files,$(1)) \
  flow/$(1)/route.tcl $(PNR_HOOK)
finish_inputs = $(BUILD)/$(1)/route.odb constraints/$(1).sdc $(common_files) $(call scene_files,$(1)) \
  flow/$(1)/finish.tcl $(PNR_HOOK)
views_inputs = $(BUILD)/$(1)/final.odb constraints/$(1).sdc flow/$(1)/views.tcl $(PNR_HOOK)
gds_inputs = $(BUILD)/$(1)/final.odb flow/$(1)/stream.py
# A level may bring its own picture script, for instance to read the pad cells.
image_script = $(firstword $(wildcard flow/$(1)/image.tcl) flow/common/image.tcl)
image_inputs = $(BUILD)/$(1)/place.odb $(common_files) $(call image_script,$(1))
image_final_inputs = $(BUILD)/$(1)/final.odb $(common_files) $(call image_script,$(1))
equivalence_synth_inputs = $(BUILD)/$(1)/synth.v $(rtl_files) $(EQUIVALENCE_SCRIPT)
equivalence_place_inputs = $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/synth.v $(rtl_files) $(EQUIVALENCE_SCRIPT)

define record_inputs
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(BUILD)/%/synth.inputs: $$(call synth_inputs,$$*) FORCE
	$(call record_inputs,$(SYNTH_RUN))
$(BUILD)/%/views.inputs: $$(call views_inputs,$$*) FORCE
	$(call record_inputs,$(PNR_RUN))
$(BUILD)/%/gds.inputs: $$(call gds_inputs,$$*) FORCE
	$(call record_inputs,$(STREAM_RUN))
$(BUILD)/%/image.inputs: $$(call image_inputs,$$*) FORCE
	$(call record_inputs,$(IMAGE_RUN))
$(BUILD)/%/image_final.inputs: $$(call image_final_inputs,$$*) FORCE
	$(call record_inputs,$(IMAGE_RUN))
$(BUILD)/%/equivalence_synth.inputs: $$(call equivalence_synth_inputs,$$*) FORCE
	$(call record_inputs,$(EQUIVALENCE_RUN))
$(BUILD)/%/equivalence_place.inputs: $$(call equivalence_place_inputs,$$*) FORCE
	$(call record_inputs,$(EQUIVALENCE_RUN))

# STAGES
# Each stage logs to build/LEVEL/STAGE.log and prints the log's end when it fails.
define run_stage
	@echo "$* $(1): running, log in $(BUILD)/$*/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/$*/$(1).log 2>&1; then \
	  echo "$* $(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  status=$$?; tail -n 40 $(BUILD)/$*/$(1).log; echo "$* $(1): failed with status $$status"; exit 1; \
	fi
endef

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	$(call run_stage,synth,LEVEL=$* RESULTS=$(BUILD)/$* THREADS=$(THREADS) $(SYNTH_RUN))

# Every layout stage reads the previous stage's database and writes its own database and DEF.
define layout_stage
$$(BUILD)/%/$(1).inputs: $$$$(call $(1)_inputs,$$$$*) FORCE
	$$(call record_inputs,$$(PNR_RUN))
$$(BUILD)/%/$$($(1)_output): $$(BUILD)/%/$(1).inputs
	$$(call run_stage,$(1),STAGE=$(1) STAGE_SCRIPT=flow/$$*/$(1).tcl RESULTS=$$(BUILD)/$$* THREADS=$$(THREADS) $$(PNR_RUN))
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call layout_stage,$(stage))))

# HAND-OFF VIEWS
# The abstract and the timing view of each corner, each corner in a session of its own.
view_run = VIEW_CORNER=$(1) STAGE=views STAGE_SCRIPT=flow/$*/views.tcl RESULTS=$(BUILD)/$* THREADS=$(THREADS) $(PNR_RUN)

$(BUILD)/%/views/done: $(BUILD)/%/views.inputs
	@mkdir -p $(@D)
	$(call run_stage,views_slow,$(call view_run,slow))
	$(call run_stage,views_typ,$(call view_run,typ))
	$(call run_stage,views_fast,$(call view_run,fast))
	@touch $@

$(BUILD)/%/final.gds: $(BUILD)/%/gds.inputs
	$(call run_stage,gds,$(STREAM_RUN) flow/$*/stream.py -rd def_file=$(BUILD)/$*/final.def -rd gds_file=$@)

# PICTURES
$(BUILD)/%/place.png: $(BUILD)/%/image.inputs
	$(call run_stage,image,IMAGE_DEF=$(BUILD)/$*/place.def IMAGE_PNG=$@ $(IMAGE_RUN) $(call image_script,$*))

$(BUILD)/%/final.png: $(BUILD)/%/image_final.inputs
	$(call run_stage,image_final,IMAGE_DEF=$(BUILD)/$*/final.def IMAGE_PNG=$@ $(IMAGE_RUN) $(call image_script,$*))

# EQUIVALENCE
# The pass file, which holds the checker's verdict, is written only when the netlist is proved equal to the RTL.
$(BUILD)/%/equivalence_synth.pass: $(BUILD)/%/equivalence_synth.inputs
	$(call run_stage,equivalence_synth,THREADS=$(THREADS) $(EQUIVALENCE_RUN) $* $(BUILD)/$*/synth.v $(BUILD)/$*/synth_stages $(BUILD)/$*/equivalence_synth)
	@cp $(BUILD)/$*/equivalence_synth/verdict.txt $@

$(BUILD)/%/equivalence_place.pass: $(BUILD)/%/equivalence_place.inputs
	$(call run_stage,equivalence_place,THREADS=$(THREADS) $(EQUIVALENCE_RUN) $* $(BUILD)/$*/place.v $(BUILD)/$*/synth_stages $(BUILD)/$*/equivalence_place)
	@cp $(BUILD)/$*/equivalence_place/verdict.txt $@

# SIGN-OFF
# A whole run of the level's sign-off on its final layout. SIGNOFF_ONLY=GROUPS narrows it between layouts. The log
# goes to build/LEVEL/signoff.log and only the verdict is printed, so the target runs well in the background.
SIGNOFF_ONLY ?=
signoff_run = signoff run signoff/$(1).toml $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY))

$(foreach level,$(LEVELS),$(eval signoff-$(level): $(BUILD)/$(level)/final.gds))
$(addprefix signoff-,$(LEVELS)): signoff-%:
	@echo "$* signoff: running, log in $(BUILD)/$*/signoff.log"
	@start=$$(date +%s); status=0; $(call signoff_run,$*) > $(BUILD)/$*/signoff.log 2>&1 || status=$$?; \
	tail -n 1 $(BUILD)/$*/signoff.log; echo "$* signoff: ended in $$(( $$(date +%s) - start )) s"; exit $$status

# TARGETS BY LEVEL
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(stage)-$(level): $(BUILD)/$(level)/$($(stage)_output))))
$(foreach level,$(LEVELS),$(eval image-$(level): $(BUILD)/$(level)/place.png))
$(foreach level,$(LEVELS),$(eval image-final-$(level): $(BUILD)/$(level)/final.png))
$(foreach level,$(LEVELS),$(eval views-$(level): $(BUILD)/$(level)/views/done))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval equivalence-synth-$(level): $(BUILD)/$(level)/equivalence_synth.pass))
$(foreach level,$(LEVELS),$(eval equivalence-$(level): $(BUILD)/$(level)/equivalence_place.pass))

$(STAGES): %: %-$(LEVEL)
image: image-$(LEVEL)
image-final: image-final-$(LEVEL)
views: views-$(LEVEL)
gds: gds-$(LEVEL)
signoff: signoff-$(LEVEL)
eqcheck: equivalence-$(LEVEL)
eqcheck-synth: equivalence-synth-$(LEVEL)

# CONTINUOUS INTEGRATION
# The replica is the main partition: synthesis, floorplan, power grid and global placement, each stage failing on an
# untimed endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin. Then the placed
# netlist, the last one of the flow, is proved equal to the RTL.
ci-flow: place-replica
	@grep -h "mode .*: setup WNS" $(BUILD)/replica/place.log

clean-level:
	rm -rf $(BUILD)/$(LEVEL)

FORCE:

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash checks/ci.sh
