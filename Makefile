LEVEL ?= replica
LEVELS := replica rosefinch
STAGES := synth floorplan power_grid place
BUILD := build
THREADS := 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PDK_ROOT

include tools/flow.mk

.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:
.PHONY: all ci-flow eqcheck eqcheck-synth image clean-level FORCE $(STAGES) \
        $(foreach level,$(LEVELS),$(addsuffix -$(level),$(STAGES) equivalence equivalence-synth image))

all: place

# STAGE OUTPUTS
synth_output := synth.v
floorplan_output := floorplan.odb
power_grid_output := power_grid.odb
place_output := place.odb

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates: each stage keeps a record of the hashes of
# its inputs and its command, which is rewritten only when that record differs.
rtl_files := $(sort $(wildcard rtl/*.v rtl/*.sv rtl/*.vh rtl/*.svh))
common_files := $(filter-out flow/common/image.tcl,$(sort $(wildcard flow/common/*.tcl)))

synth_inputs = $(rtl_files) constraints/$(1).sdc $(SYNTH_SCRIPT)
floorplan_inputs = $(BUILD)/$(1)/synth.v constraints/$(1).sdc $(common_files) flow/$(1)/floorplan.tcl $(PNR_HOOK)
power_grid_inputs = $(BUILD)/$(1)/floorplan.odb $(common_files) flow/$(1)/power_grid.tcl $(PNR_HOOK)
place_inputs = $(BUILD)/$(1)/power_grid.odb constraints/$(1).sdc $(common_files) flow/$(1)/place.tcl $(PNR_HOOK)
# A level may bring its own picture script, for instance to read the pad cells.
image_script = $(firstword $(wildcard flow/$(1)/image.tcl) flow/common/image.tcl)
image_inputs = $(BUILD)/$(1)/place.odb $(common_files) $(call image_script,$(1))
equivalence_synth_inputs = $(BUILD)/$(1)/synth.v $(rtl_files) $(EQUIVALENCE_SCRIPT)
equivalence_place_inputs = $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/synth.v $(rtl_files) $(EQUIVALENCE_SCRIPT)

define record_inputs
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(BUILD)/%/synth.inputs: $$(call synth_inputs,$$*) FORCE
	$(call record_inputs,$(SYNTH_RUN))
$(BUILD)/%/floorplan.inputs: $$(call floorplan_inputs,$$*) FORCE
	$(call record_inputs,$(PNR_RUN))
$(BUILD)/%/power_grid.inputs: $$(call power_grid_inputs,$$*) FORCE
	$(call record_inputs,$(PNR_RUN))
$(BUILD)/%/place.inputs: $$(call place_inputs,$$*) FORCE
	$(call record_inputs,$(PNR_RUN))
$(BUILD)/%/image.inputs: $$(call image_inputs,$$*) FORCE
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

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	$(call run_stage,floorplan,STAGE=floorplan STAGE_SCRIPT=flow/$*/floorplan.tcl RESULTS=$(BUILD)/$* THREADS=$(THREADS) $(PNR_RUN))

$(BUILD)/%/power_grid.odb: $(BUILD)/%/power_grid.inputs
	$(call run_stage,power_grid,STAGE=power_grid STAGE_SCRIPT=flow/$*/power_grid.tcl RESULTS=$(BUILD)/$* THREADS=$(THREADS) $(PNR_RUN))

$(BUILD)/%/place.odb: $(BUILD)/%/place.inputs
	$(call run_stage,place,STAGE=place STAGE_SCRIPT=flow/$*/place.tcl RESULTS=$(BUILD)/$* THREADS=$(THREADS) $(PNR_RUN))

$(BUILD)/%/place.png: $(BUILD)/%/image.inputs
	$(call run_stage,image,IMAGE_DEF=$(BUILD)/$*/place.def IMAGE_PNG=$@ $(IMAGE_RUN) $(call image_script,$*))

# EQUIVALENCE
# The pass file, which holds the checker's verdict, is written only when the netlist is proved equal to the RTL.
$(BUILD)/%/equivalence_synth.pass: $(BUILD)/%/equivalence_synth.inputs
	$(call run_stage,equivalence_synth,THREADS=$(THREADS) $(EQUIVALENCE_RUN) $* $(BUILD)/$*/synth.v $(BUILD)/$*/synth_stages $(BUILD)/$*/equivalence_synth)
	@cp $(BUILD)/$*/equivalence_synth/verdict.txt $@

$(BUILD)/%/equivalence_place.pass: $(BUILD)/%/equivalence_place.inputs
	$(call run_stage,equivalence_place,THREADS=$(THREADS) $(EQUIVALENCE_RUN) $* $(BUILD)/$*/place.v $(BUILD)/$*/synth_stages $(BUILD)/$*/equivalence_place)
	@cp $(BUILD)/$*/equivalence_place/verdict.txt $@

# TARGETS BY LEVEL
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(stage)-$(level): $(BUILD)/$(level)/$($(stage)_output))))
$(foreach level,$(LEVELS),$(eval image-$(level): $(BUILD)/$(level)/place.png))
$(foreach level,$(LEVELS),$(eval equivalence-synth-$(level): $(BUILD)/$(level)/equivalence_synth.pass))
$(foreach level,$(LEVELS),$(eval equivalence-$(level): $(BUILD)/$(level)/equivalence_place.pass))

$(STAGES): %: %-$(LEVEL)
image: image-$(LEVEL)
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
