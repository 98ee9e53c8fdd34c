# METAL-ONLY ECO TRIAL
# Release 2.1's routed replica and chip take a trial change in metal before the release: two spare inverters in series
# in front of one load at each level, and at the chip the metal revision from 0 to 1. The patch, edit files and
# sign-off configurations stay in this folder, and make signoff runs none of it.
TRIAL_DIR := trial/metal
METAL_EDITS_replica ?= $(TRIAL_DIR)/replica_inverters.tcl
METAL_EDITS_rosefinch ?= $(TRIAL_DIR)/rosefinch_revision.tcl $(TRIAL_DIR)/rosefinch_inverters.tcl
METAL_REPLICA_VIEWS ?= $(BUILD)/replica-metal/views
.PHONY: metal-trial metal-trial-replica metal-trial-rosefinch metal-trial-pick-replica metal-trial-pick-rosefinch \
        metal-trial-source metal-trial-synth metal-trial-gds-compare metal-trial-gds-compare-fault metal-trial-antenna \
        metal-trial-signoff-replica metal-trial-signoff-rosefinch metal-trial-diode

# EDIT FILES OF THE INVERTERS
# Each level's load is picked once on the release's routed database, and the edit file that this writes is committed
# with it: the nearest input of a plain gate within PICK_REACH_UM of a group with two free inverters, with at least
# PICK_SETUP_MARGIN_NS of setup slack in every mode.
PICK_REACH_UM ?= 40
PICK_SETUP_MARGIN_NS ?= 2.0
metal_pick = PICK_LEVEL=$(1) RESULTS=$(BUILD)/$(1) PICK_OUTPUT=$(TRIAL_DIR)/$(1)_inverters.tcl \
  PICK_REACH_UM=$(PICK_REACH_UM) PICK_SETUP_MARGIN_NS=$(PICK_SETUP_MARGIN_NS) THREADS=$(THREADS) \
  $(PNR) -exit -no_splash -threads $(THREADS) $(TRIAL_DIR)/pick_load.tcl

$(TRIAL_DIR)/%_inverters.tcl:
	@echo "$@ is missing: make metal-trial-pick-$* writes it from release 2.1's routed $*"; exit 1

metal-trial-pick-replica: $(BUILD)/replica/final.odb
	@$(call metal_pick,replica) > $(BUILD)/replica/metal_pick.log 2>&1 || { tail -n 20 $(BUILD)/replica/metal_pick.log; exit 1; }
	@grep -h '^pick:' $(BUILD)/replica/metal_pick.log

metal-trial-pick-rosefinch: $(BUILD)/rosefinch/final.odb
	@$(call metal_pick,rosefinch) > $(BUILD)/rosefinch/metal_pick.log 2>&1 \
	  || { tail -n 20 $(BUILD)/rosefinch/metal_pick.log; exit 1; }
	@grep -h '^pick:' $(BUILD)/rosefinch/metal_pick.log

# LAYOUT
metal-trial-replica: $(BUILD)/replica-metal/views/done $(BUILD)/replica-metal/final.gds
metal-trial-rosefinch: $(BUILD)/rosefinch-metal/views/done $(BUILD)/rosefinch-metal/final.gds metal-trial-synth
metal-trial: metal-trial-replica metal-trial-rosefinch metal-trial-gds-compare

# PATCHED COPY OF THE CHIP
# The metal revision is a parameter of the RTL, so the chip's equivalence checks and bench read a patched copy, as a
# functional ECO's do. Its synthesis is the reference of equiv.
TRIAL_BUILD := $(BUILD)/rosefinch-metal
TRIAL_SOURCE := $(TRIAL_BUILD)/src
trial_source_inputs = $(TRIAL_DIR)/revision.patch eco/design.py $(sort $(shell find $(ECO_COPIED) -type f)) \
  checks/bondpad_70x70.v
$(TRIAL_BUILD)/source.inputs: $(trial_source_inputs) FORCE
	$(call record_inputs,patch)
$(TRIAL_BUILD)/source.done: $(TRIAL_BUILD)/source.inputs
	@rm -rf $(TRIAL_SOURCE) && mkdir -p $(TRIAL_SOURCE)/checks
	@cp -r $(ECO_COPIED) $(TRIAL_SOURCE)/ && cp checks/bondpad_70x70.v $(TRIAL_SOURCE)/checks/
	@patch -d $(TRIAL_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(TRIAL_DIR)/revision.patch
	@$(PYTHON_EXE) eco/design.py $(TRIAL_SOURCE)/design.json $(TRIAL_SOURCE) > $(TRIAL_BUILD)/design.json
	@echo "metal trial source: $(TRIAL_DIR)/revision.patch applied in $(TRIAL_SOURCE)"
	@touch $@
metal-trial-source: $(TRIAL_BUILD)/source.done

$(TRIAL_BUILD)/synth.inputs: $(TRIAL_BUILD)/source.done $(SYNTH_SCRIPT) FORCE
	$(call record_inputs,$(SYNTH_RUN) $$(find $(addprefix $(TRIAL_SOURCE)/,rtl constraints checks) -type f | sort \
	  | xargs sha256sum | sha256sum))
$(TRIAL_BUILD)/synth/synth.v: $(TRIAL_BUILD)/synth.inputs
	@mkdir -p $(@D)
	@echo "rosefinch-metal synth: running, log in $(TRIAL_BUILD)/synth.log"
	@cd $(TRIAL_SOURCE) && LEVEL=rosefinch RESULTS=$(abspath $(@D)) THREADS=$(THREADS) \
	  $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) > $(abspath $(TRIAL_BUILD))/synth.log 2>&1 \
	  || { tail -n 40 $(abspath $(TRIAL_BUILD))/synth.log; exit 1; }
metal-trial-synth: $(TRIAL_BUILD)/synth/synth.v

# GDS AGAINST THE RELEASE'S
# The trial's GDS of each level, streamed with the level's own script, against the release's: every cell and every
# shape off the metal and via layers must be the same, while drawn metal and metal fill may differ, and are counted.
METAL_GDS_COMPARE = $(KLAYOUT_PYTHON) checks/metal_only_gds.py --base $(BUILD)/$(1)/final.gds \
  --trial $(BUILD)/$(1)-metal/final.gds --top $(1)

metal-trial-gds-compare: $(BUILD)/replica/final.gds $(BUILD)/replica-metal/final.gds $(BUILD)/rosefinch/final.gds \
  $(BUILD)/rosefinch-metal/final.gds
	$(call layout_check,metal-trial-gds-compare (replica),$(BUILD)/checks/metal_trial/replica_gds.log,\
	  $(call METAL_GDS_COMPARE,replica),METAL ONLY PASS)
	$(call layout_check,metal-trial-gds-compare (rosefinch),$(BUILD)/checks/metal_trial/rosefinch_gds.log,\
	  $(call METAL_GDS_COMPARE,rosefinch),METAL ONLY PASS)

# The release's replica GDS against a copy with one standard cell 0.48 um to the east.
metal-trial-gds-compare-fault: $(BUILD)/replica/final.gds
	@mkdir -p $(BUILD)/checks/metal_trial_fault
	@$(KLAYOUT_PYTHON) checks/metal_only_gds.py --move-cell-to $(BUILD)/checks/metal_trial_fault/moved.gds \
	  --base $(BUILD)/replica/final.gds --top replica
	$(call layout_fault,metal-trial-gds-compare-fault,$(BUILD)/checks/metal_trial_fault/compare.log,\
	  $(KLAYOUT_PYTHON) checks/metal_only_gds.py --base $(BUILD)/replica/final.gds \
	    --trial $(BUILD)/checks/metal_trial_fault/moved.gds --top replica,^FAIL cell replica: instance)

# STRICT ANTENNA DECK ON THE TRIAL
metal-trial-antenna: $(BUILD)/replica-metal/final.gds $(BUILD)/rosefinch-metal/final.gds
	@$(MAKE) --no-print-directory check-antenna-strict CHIP=rosefinch-metal ANTENNA_REPLICA=replica-metal

# DIODE STEP
# The stage on the release's routed chip with a scratch edit that layer changes cannot cure, into a folder of its own.
# It passes only when the stage moved exactly one spare diode and left no antenna violation in the layout.
DIODE_TRIAL := $(BUILD)/rosefinch-diode
METAL_DIODE_EDITS ?= $(TRIAL_DIR)/diode_case.tcl
metal-trial-diode: $(BUILD)/rosefinch/final.odb $(call block_views,rosefinch)
	@rm -rf $(DIODE_TRIAL) && mkdir -p $(DIODE_TRIAL) && cp -r $(BUILD)/rosefinch/io_views $(DIODE_TRIAL)/io_views
	@echo "metal-trial-diode: running, log in $(DIODE_TRIAL)/metal_eco.log"
	@start=$$(date +%s); status=0; \
	STAGE=finish STAGE_SCRIPT=flow/rosefinch/metal_eco.tcl RESULTS=$(DIODE_TRIAL) \
	  METAL_ECO_START=$(BUILD)/rosefinch/final.odb METAL_ECO_EDITS="$(METAL_DIODE_EDITS)" THREADS=$(THREADS) \
	  $(PNR_RUN) > $(DIODE_TRIAL)/metal_eco.log 2>&1 || status=$$?; \
	grep -ah '^metal eco: \(touched\|connect spare_[0-9]*_diode\|antenna\|cells\|nets\)' $(DIODE_TRIAL)/metal_eco.log; \
	if [ $$status -eq 0 ] && grep -aqx 'diodes moved: 1' $(DIODE_TRIAL)/metal_eco.rpt \
	    && grep -aqx 'antenna violations in the layout: 0' $(DIODE_TRIAL)/metal_eco.rpt; then \
	  echo "metal-trial-diode: PASS, one spare diode moved and no antenna violation left, in $$(( $$(date +%s) - start )) s"; \
	else echo "metal-trial-diode: FAIL with status $$status, log $(DIODE_TRIAL)/metal_eco.log"; exit 1; fi

# SIGN-OFF
# Whole runs of the trial's configurations, the replica's first, since the chip's levels check reads its verdict.
metal-trial-signoff-replica: metal-trial-replica
	@echo "replica-metal signoff: running, log in $(BUILD)/replica-metal/signoff.log"
	@status=0; signoff run $(TRIAL_DIR)/replica-metal.toml $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
	  > $(BUILD)/replica-metal/signoff.log 2>&1 || status=$$?; tail -n 1 $(BUILD)/replica-metal/signoff.log; exit $$status

metal-trial-signoff-rosefinch: metal-trial-rosefinch
	@echo "rosefinch-metal signoff: running, log in $(TRIAL_BUILD)/signoff.log"
	@status=0; signoff run $(TRIAL_DIR)/rosefinch-metal.toml $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
	  > $(TRIAL_BUILD)/signoff.log 2>&1 || status=$$?; tail -n 1 $(TRIAL_BUILD)/signoff.log; exit $$status
