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
# Synthesis, layout, views, hand-off and the project's checks read the flow platform's cell Liberty, the copy that
# sign-off reads, so that their slacks agree.
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export FLOW_HOME
export PDK_ROOT
export REPLICA_VIEWS

include tools/flow.mk
-include tools/checks.mk
-include tools/exit.mk

.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:
.PHONY: all ci-flow equivalence equivalence-synth image image-final views gds signoff clean-level FORCE $(STAGES) \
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
common_files := $(filter-out flow/common/image.tcl flow/common/metal_eco.tcl,$(sort $(wildcard flow/common/*.tcl)))
# From the clock tree on, every mode is timed at two corners by the level's scene script.
scene_files = $(wildcard flow/$(1)/scenes.tcl)

synth_inputs = $(rtl_files) constraints/$(1).sdc $(SYNTH_SCRIPT)
# The chip places and times the replica through its abstract and timing views, so each of its layout stages reruns
# when they change.
block_views = $(if $(filter rosefinch,$(1)),$(REPLICA_VIEWS)/replica.lef \
  $(foreach corner,slow typ fast,$(REPLICA_VIEWS)/replica_$(corner).lib))

floorplan_inputs = $(BUILD)/$(1)/synth.v constraints/$(1).sdc $(common_files) flow/$(1)/floorplan.tcl $(PNR_HOOK) \
  $(call block_views,$(1))
power_grid_inputs = $(BUILD)/$(1)/floorplan.odb $(common_files) flow/$(1)/power_grid.tcl $(PNR_HOOK)
place_inputs = $(BUILD)/$(1)/power_grid.odb constraints/$(1).sdc $(common_files) flow/$(1)/place.tcl $(PNR_HOOK) \
  $(call block_views,$(1))
cts_inputs = $(BUILD)/$(1)/place.odb constraints/$(1).sdc $(common_files) $(call scene_files,$(1)) flow/$(1)/cts.tcl \
  $(PNR_HOOK) \
  $(call block_views,$(1))
route_inputs = $(BUILD)/$(1)/cts.odb constraints/$(1).sdc $(common_files) $(call scene_files,$(1)) \
  flow/$(1)/route.tcl $(PNR_HOOK) \
  $(call block_views,$(1))
finish_inputs = $(BUILD)/$(1)/route.odb constraints/$(1).sdc $(common_files) $(call scene_files,$(1)) \
  flow/$(1)/finish.tcl $(PNR_HOOK) \
  $(call block_views,$(1))
views_inputs = $(BUILD)/$(1)/final.odb constraints/$(1).sdc flow/$(1)/views.tcl $(PNR_HOOK)
gds_inputs = $(BUILD)/$(1)/final.odb flow/$(1)/stream.py
# A level may bring its own picture script, for instance to read the pad cells.
image_script = $(firstword $(wildcard flow/$(1)/image.tcl) flow/common/image.tcl)
image_inputs = $(BUILD)/$(1)/place.odb $(common_files) $(call image_script,$(1))
image_final_inputs = $(BUILD)/$(1)/final.odb $(common_files) $(call image_script,$(1))
equivalence_synth_inputs = $(BUILD)/$(1)/synth.v $(rtl_files) checks/bondpad_70x70.v $(EQUIVALENCE_SCRIPT)
equivalence_place_inputs = $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/synth.v $(rtl_files) checks/bondpad_70x70.v \
  $(EQUIVALENCE_SCRIPT)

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
view_run = VIEW_CORNER=$(1) STAGE=views STAGE_SCRIPT=flow/$*/views.tcl RESULTS=$(BUILD)/$* \
  THREADS=$(THREADS) $(PNR_RUN)

$(BUILD)/%/views/done: $(BUILD)/%/views.inputs
	@mkdir -p $(@D)
	$(call run_stage,views_slow,$(call view_run,slow))
	$(call run_stage,views_typ,$(call view_run,typ))
	$(call run_stage,views_fast,$(call view_run,fast))
	@touch $@

$(BUILD)/%/final.gds: $(BUILD)/%/gds.inputs
	$(call run_stage,gds,$(STREAM_RUN) flow/$*/stream.py \
	  -rd def_file=$(BUILD)/$*/final.def -rd gds_file=$@)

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
# A whole run of the level's sign-off on its final layout. SIGNOFF_ONLY=GROUPS narrows it between layouts, and
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv. The log goes to build/LEVEL/signoff.log and
# only the verdict is printed, so the target runs well in the background.
SIGNOFF_ONLY ?=
SIGNOFF_FLAGS ?=
signoff_run = signoff run signoff/$(1).toml $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SIGNOFF_FLAGS)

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
equivalence: equivalence-$(LEVEL)
equivalence-synth: equivalence-synth-$(LEVEL)

# CONTINUOUS INTEGRATION
# The replica is the main partition: synthesis, floorplan, power grid and global placement, each stage failing on an
# untimed endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin. Then the placed
# netlist, the last one of the flow, is proved equal to the RTL.
ci-flow: place-replica
	@grep -h "mode .*: setup WNS" $(BUILD)/replica/place.log

# SCRUB RUNS
# The scrub's runs form the chip's second bench, which sign-off's coverage and mutant checks run and its bench and
# gate-level checks do not. Each runs here in the simulator on the RTL.
# Longest first, so that the netlist runs, which go side by side, end close together
SCRUB_RUNS := scrub_conflicts scrub scrub_reset scrub_cap_three_way scrub_auto_resync
.PHONY: scrub-bench scrub-netlist-bench
scrub-bench:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for run in $(SCRUB_RUNS); do \
	  $(MAKE) --no-print-directory -s bench RUN=$$run > $(CHECKS_DIR)/scrub-$$run.log 2>&1 & \
	done; wait; \
	for run in $(SCRUB_RUNS); do \
	  if tail -n 1 $(CHECKS_DIR)/bench_$$run.log | grep -q '^BENCH PASS'; then echo "$$run: pass"; \
	  else echo "$$run: FAIL, log $(CHECKS_DIR)/bench_$$run.log"; failed="$$failed $$run"; fi; \
	done; \
	[ -z "$$failed" ]

# The same runs on the chip's netlists: the final netlist from a random start and from all ones, and the synthesized
# one from a random start. An interval of 2^20 cycles takes the simulator minutes on a netlist, so the runs go side
# by side on one core each.
NETLIST_JOBS ?= 12
scrub-netlist-bench:
	@TB_FILES=tb/files.f RTL_DIR=rtl BENCH_PLUSARGS="$(BENCH_PLUSARGS)" bash tools/netlist_bench.sh $(BUILD)/scrub-netlist-bench $(NETLIST_JOBS) \
	  "$(SCRUB_RUNS)" \
	  final-random,random:1,$(BUILD)/rosefinch/final.v,$(BUILD)/replica/final.v \
	  final-ones,1,$(BUILD)/rosefinch/final.v,$(BUILD)/replica/final.v \
	  synth-random,random:2,$(BUILD)/rosefinch/synth.v,$(BUILD)/replica/synth.v

# Formal proofs of the scrub's edge rules, cap and counters
include formal/formal.mk

clean-level:
	rm -rf $(BUILD)/$(LEVEL)

FORCE:

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash checks/ci.sh

# PROJECT LAYOUT CHECKS
# Each target prints its check's lines and one verdict, and fails on a fault, a missing input or a tool error. Each
# -fault target feeds its check a damaged copy of an input and passes only when the check fails with that fault's line.
PYTHON_EXE ?= python3
# CHIP names the chip layout that the checks read, with CHIP_SDC its constraints.
CHIP ?= rosefinch
CHIP_SDC ?= constraints/rosefinch.sdc
LAYOUT_CHECKS := $(BUILD)/$(if $(filter rosefinch,$(CHIP)),checks,checks-$(CHIP))
LAYOUT_CHECK_TIME := 3600
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
KIT_TECH_LEF := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
REPLICA_LEFS := $(PLATFORM_LEF)/sg13g2_stdcell.lef $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef \
  $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
# The chip's pad LEFs are the run-time copies that its floorplan writes.
CHIP_LEFS := $(REPLICA_LEFS) $(BUILD)/$(CHIP)/io_views/sg13g2_io.lef $(BUILD)/$(CHIP)/io_views/bondpad_70x70.lef \
  $(REPLICA_VIEWS)/replica.lef
LAYOUT_PYTHON = timeout $(LAYOUT_CHECK_TIME) $(OPENROAD) -python -exit -no_splash -threads $(THREADS)
KLAYOUT_PYTHON = timeout $(LAYOUT_CHECK_TIME) $(PYTHON_EXE)
DAMAGE = $(PYTHON_EXE) checks/damage_layout.py
TOOL_BANNERS := ^(\[INFO |swig/python detected|\[WARNING ORD-0039|OpenROAD [0-9]|OpenSTA [0-9]|Features included|This program|Components of|License GPL|This is free|under certain|$$)

.PHONY: check-flat-timing check-flat-timing-fault check-tm2-spacing check-tm2-spacing-fault check-electromigration \
        check-electromigration-fault check-separation-utilisation check-separation-utilisation-fault check-clock-slew \
        check-clock-slew-fault check-layout check-layout-faults

check-layout: check-flat-timing check-tm2-spacing check-electromigration check-board-transition \
              check-electrical-limits check-separation-utilisation check-clock-slew check-pad-list
check-layout-faults: check-flat-timing-fault check-tm2-spacing-fault check-electromigration-fault \
                     check-board-transition-fault check-electrical-limits-fault check-separation-utilisation-fault \
                     check-clock-slew-fault check-pad-list-fault

# Runs command $(3) into log $(2), prints the check's lines and passes only on exit 0 with the verdict $(4).
define layout_check
	@mkdir -p $(dir $(2))
	@status=0; $(3) > $(2) 2>&1 || status=$$?; \
	grep -avE '$(TOOL_BANNERS)' $(2) || true; \
	if [ $$status -eq 0 ] && grep -aq '^$(strip $(4))' $(2); then \
	  echo "$(1): PASS, log $(2)"; \
	else \
	  echo "$(1): FAIL with status $$status, log $(2)"; exit 1; \
	fi
endef

# Runs command $(3) on a damaged input into log $(2), and passes only when it fails with a line matching $(4).
define layout_fault
	@mkdir -p $(dir $(2))
	@status=0; $(3) > $(2) 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -aEq '$(strip $(4))' $(2); then \
	  echo "caught:"; grep -aE '^FAIL' $(2) | head -n 8; \
	  echo "$(1): PASS, the check failed on the damaged input, log $(2)"; \
	else \
	  grep -avE '$(TOOL_BANNERS)' $(2) | tail -n 20; \
	  echo "$(1): FAIL, the check did not catch the damaged input (status $$status), log $(2)"; exit 1; \
	fi
endef

# FLAT TIMING
# Both levels from their final netlists, with each level's parasitics of its last whole sign-off run, in every mode
# at the slow and fast corners. A driver without parasitics fails, except that the pad and supply nets, which the
# extraction leaves out, take empty ones. While the chip is not routed, FLAT_TOP_NETLIST=build/rosefinch/place.v with
# FLAT_TOP_PARASITICS=none gives estimates, which never pass.
FLAT_CORNERS ?= slow fast
FLAT_TOP_NETLIST ?=
FLAT_TOP_PARASITICS ?=
FLAT_TIMING = env FLAT_SDC=$(or $(strip $(6)),constraints/$(1).sdc) FLAT_TOP=$(1) \
  FLAT_TOP_DIR=$(or $(strip $(7)),$(BUILD)/$(1)) FLAT_TOP_RUN=$(2) \
  FLAT_MODES="$(or $(5),func resync shift)" FLAT_CORNERS="$(3)" FLAT_WORK=$(4) PDK_ROOT=$(PDK_ROOT) \
  timeout $(LAYOUT_CHECK_TIME) tclsh checks/flat_timing.tcl

check-flat-timing:
	$(call layout_check,check-flat-timing,$(LAYOUT_CHECKS)/flat_timing/flat_timing.log,\
	  FLAT_BLOCK=replica FLAT_BLOCK_DIR=$(BUILD)/replica FLAT_BLOCK_RUN=$(BUILD)/signoff/replica \
	  FLAT_BLOCK_INSTANCES="u_replica_a u_replica_b u_replica_c" \
	  FLAT_EXTRA_LIBERTY=$(BUILD)/$(CHIP)/io_views/bondpad_70x70.lib FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	  $(call FLAT_TIMING,rosefinch,$(BUILD)/signoff/$(CHIP),$(FLAT_CORNERS),$(LAYOUT_CHECKS)/flat_timing,,$(CHIP_SDC),\
	    $(BUILD)/$(CHIP)),FLAT TIMING PASS)

# The replica alone in func, with the instruction SRAM's read net at 300 times its capacitance at the slow corner
# (about 2 pF), must fail on the paths through that pin, since other paths of the replica alone can miss too. At 100
# times, 0.69 pF, release 2.3's replica still met timing there by 0.049 ns. Then the replica
# alone in func, with its first inner net taken out of the slow corner's SPEF, so one driver has no parasitics.
FLAT_FAULT_DIR := $(LAYOUT_CHECKS)/flat_timing_fault
FLAT_MISSING_DIR := $(LAYOUT_CHECKS)/flat_timing_missing_net
SPEF_DAMAGE = $(PYTHON_EXE) checks/damage_spef.py

check-flat-timing-fault:
	@mkdir -p $(FLAT_FAULT_DIR)/run/parasitics
	@cp $(BUILD)/signoff/replica/report.json $(FLAT_FAULT_DIR)/run/
	@$(DAMAGE) spef-capacitance $(BUILD)/signoff/replica/parasitics/slow_1p08V_125C.spef \
	  $(FLAT_FAULT_DIR)/run/parasitics/slow_1p08V_125C.spef --factor 300
	$(call layout_fault,check-flat-timing-fault,$(FLAT_FAULT_DIR)/flat_timing.log,\
	  FLAT_THROUGH='u_isram.u_macro/A_DOUT[0]' $(call FLAT_TIMING,replica,$(FLAT_FAULT_DIR)/run,slow,$(FLAT_FAULT_DIR),func),\
	  ^FAIL setup func slow through u_isram\.u_macro/A_DOUT\[0\]: -)
	@mkdir -p $(FLAT_MISSING_DIR)/run/parasitics
	@cp $(BUILD)/signoff/replica/report.json $(FLAT_MISSING_DIR)/run/
	@$(SPEF_DAMAGE) remove-net $(BUILD)/signoff/replica/parasitics/slow_1p08V_125C.spef \
	  $(FLAT_MISSING_DIR)/run/parasitics/slow_1p08V_125C.spef
	$(call layout_fault,check-flat-timing-fault (missing net),$(FLAT_MISSING_DIR)/flat_timing.log,\
	  $(call FLAT_TIMING,replica,$(FLAT_MISSING_DIR)/run,slow,$(FLAT_MISSING_DIR),func),\
	  ^FAIL parasitics func slow: 1 drivers without parasitics)

# TM2.bR
# The replica's grid ends at TopMetal1, so its GDS may hold no TopMetal2. The chip's must.
check-tm2-spacing:
	$(call layout_check,check-tm2-spacing (replica),$(LAYOUT_CHECKS)/tm2_spacing/replica.log,\
	  $(KLAYOUT_PYTHON) checks/tm2_spacing.py $(BUILD)/replica/final.gds --allow-empty,TM2 SPACING PASS)
	$(call layout_check,check-tm2-spacing ($(CHIP)),$(LAYOUT_CHECKS)/tm2_spacing/$(CHIP).log,\
	  $(KLAYOUT_PYTHON) checks/tm2_spacing.py $(BUILD)/$(CHIP)/final.gds,TM2 SPACING PASS)

# An 8 um line with a 2 um line 3 um beside it over 70 um, added to the replica's GDS beside two pairs that keep
# the rule.
TM2_FAULT_GDS ?= $(BUILD)/replica/final.gds

check-tm2-spacing-fault:
	@mkdir -p $(LAYOUT_CHECKS)/tm2_spacing_fault
	@$(DAMAGE) gds-topmetal2 $(TM2_FAULT_GDS) $(LAYOUT_CHECKS)/tm2_spacing_fault/damaged.gds
	$(call layout_fault,check-tm2-spacing-fault,$(LAYOUT_CHECKS)/tm2_spacing_fault/tm2_spacing.log,\
	  $(KLAYOUT_PYTHON) checks/tm2_spacing.py $(LAYOUT_CHECKS)/tm2_spacing_fault/damaged.gds --allow-empty,\
	  ^FAIL TM2.bR: 3.000 um .* 70.0 um side by side)

# ELECTROMIGRATION
# Currents of each level's last whole sign-off run, on the layout that it read.
ELECTROMIGRATION = $(LAYOUT_PYTHON) checks/electromigration.py --def $(BUILD)/$(1)/final.def --ir $(2) \
  --tech-lef $(TECH_LEF) --kit-lef $(KIT_TECH_LEF) --lef $(3)

check-electromigration:
	$(call layout_check,check-electromigration (replica),$(LAYOUT_CHECKS)/electromigration/replica.log,\
	  $(call ELECTROMIGRATION,replica,$(BUILD)/signoff/replica/ir,$(REPLICA_LEFS)),ELECTROMIGRATION PASS)
	$(call layout_check,check-electromigration ($(CHIP)),$(LAYOUT_CHECKS)/electromigration/$(CHIP).log,\
	  $(call ELECTROMIGRATION,$(CHIP),$(BUILD)/signoff/$(CHIP)/ir,$(CHIP_LEFS)),ELECTROMIGRATION PASS)

# The replica's Metal5 segment with the most current carries 2,000 times as much. Then its Metal5 via segment with the
# most current lies 5,000 um east, where no via is.
check-electromigration-fault:
	@mkdir -p $(LAYOUT_CHECKS)/electromigration_fault/shifted
	@cp $(BUILD)/signoff/replica/report.json $(LAYOUT_CHECKS)/electromigration_fault/
	@$(DAMAGE) current $(BUILD)/signoff/replica/ir $(LAYOUT_CHECKS)/electromigration_fault/ir --layer Metal5 --factor 2000
	$(call layout_fault,check-electromigration-fault,$(LAYOUT_CHECKS)/electromigration_fault/electromigration.log,\
	  $(call ELECTROMIGRATION,replica,$(LAYOUT_CHECKS)/electromigration_fault/ir,$(REPLICA_LEFS)),\
	  ^FAIL over the limit: .* Metal5)
	@cp $(BUILD)/signoff/replica/report.json $(LAYOUT_CHECKS)/electromigration_fault/shifted/
	@$(DAMAGE) current-shifted $(BUILD)/signoff/replica/ir $(LAYOUT_CHECKS)/electromigration_fault/shifted/ir \
	  --layer Metal5 --shift 5000
	$(call layout_fault,check-electromigration-fault (shifted via),$(LAYOUT_CHECKS)/electromigration_fault/shifted.log,\
	  $(call ELECTROMIGRATION,replica,$(LAYOUT_CHECKS)/electromigration_fault/shifted/ir,$(REPLICA_LEFS)),\
	  ^FAIL 1 segments on Metal5-TopMetal1 match no shape)

# BOARD TRANSITION
# The board's driving cell at each bidirectional pin of the chip, as its constraints give it, into the board load, at
# each corner with the chip's final netlist and the parasitics of its last whole sign-off run. The transition must lie
# within the input-transition index of the pad's own input arcs, where the timer needs no extrapolation. The driving
# cell and the load are the same in every mode, so the check reads the constraints in func only.
.PHONY: check-board-transition check-board-transition-fault
BOARD_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
BOARD_PADS_slow_1p08V_125C := $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
BOARD_PADS_typ_1p20V_25C := $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
BOARD_PADS_fast_1p32V_m40C := $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
BOARD_VIEW_slow_1p08V_125C := slow
BOARD_VIEW_typ_1p20V_25C := typ
BOARD_VIEW_fast_1p32V_m40C := fast

# $(1) corner, $(2) pad Liberty
BOARD_CORNER = --corner $(1) $(2) $(BUILD)/signoff/$(CHIP)/parasitics/$(1).spef \
  $(CELL_LIBERTY)/sg13g2_stdcell_$(1).lib $(REPLICA_VIEWS)/replica_$(BOARD_VIEW_$(1)).lib \
  $(BUILD)/$(CHIP)/io_views/bondpad_70x70.lib
# $(1) SDC, $(2) corner options, $(3) work folder
BOARD_TRANSITION = timeout $(LAYOUT_CHECK_TIME) $(PYTHON_EXE) checks/board_transition.py --top rosefinch \
  --netlist $(BUILD)/$(CHIP)/final.v --layout $(BUILD)/$(CHIP)/final.def --sdc $(1) --mode func --work $(3) \
  --threads $(THREADS) $(2)

check-board-transition:
	$(call layout_check,check-board-transition,$(LAYOUT_CHECKS)/board_transition/board_transition.log,\
	  $(call BOARD_TRANSITION,$(CHIP_SDC),\
	    $(foreach corner,$(BOARD_CORNERS),$(call BOARD_CORNER,$(corner),$(BOARD_PADS_$(corner)))),\
	    $(LAYOUT_CHECKS)/board_transition),BOARD TRANSITION PASS)

# At the fast corner, where the board's driver stays inside the tables: the constraints with a 100 pF board load,
# then the pad Liberty with the input index of the 16 mA bidirectional pad's p2c arcs ending at 1.0 ns, below the
# 1.21 ns edge of the 30 mA driver there.
BOARD_FAULT_DIR := $(LAYOUT_CHECKS)/board_transition_fault

check-board-transition-fault:
	@mkdir -p $(BOARD_FAULT_DIR)
	@$(DAMAGE) sdc-load constraints/rosefinch.sdc $(BOARD_FAULT_DIR)/rosefinch.sdc --factor 10
	$(call layout_fault,check-board-transition-fault (board load),$(BOARD_FAULT_DIR)/load.log,\
	  $(call BOARD_TRANSITION,$(BOARD_FAULT_DIR)/rosefinch.sdc,\
	    $(call BOARD_CORNER,fast_1p32V_m40C,$(BOARD_PADS_fast_1p32V_m40C)),$(BOARD_FAULT_DIR)/load),\
	  ^FAIL board transition fast_1p32V_m40C .* outside 0.120 to 3.500 ns)
	@$(DAMAGE) liberty-index $(BOARD_PADS_fast_1p32V_m40C) $(BOARD_FAULT_DIR)/sg13g2_io_fast.lib \
	  --cell sg13g2_IOPadInOut16mA --cell-pin p2c --limit 1.0
	$(call layout_fault,check-board-transition-fault (pad tables),$(BOARD_FAULT_DIR)/tables.log,\
	  $(call BOARD_TRANSITION,constraints/rosefinch.sdc,\
	    $(call BOARD_CORNER,fast_1p32V_m40C,$(BOARD_FAULT_DIR)/sg13g2_io_fast.lib),$(BOARD_FAULT_DIR)/tables),\
	  ^FAIL board transition fast_1p32V_m40C .* outside 0.120 to 1.000 ns)

# ELECTRICAL LIMITS
# Every pin of the chip's final netlist over its slew, capacitance or fanout limit, in each mode at each corner, with
# the parasitics of its last whole sign-off run. Only the board's driving cell at a bidirectional pin may stand over
# its limits, since no kit cell drives the board load within its own. The pad pins that the sign-off configuration
# lists as facing the board are held to the load range of their own tables instead, and their slew is not judged.
.PHONY: check-electrical-limits check-electrical-limits-fault
LIMITS_MODES := func resync shift
LIMITS_RUN ?= $(BUILD)/signoff/$(CHIP)

# $(1) corner, $(2) sign-off run folder
LIMITS_CORNER = --corner $(1) $(BOARD_PADS_$(1)) $(2)/parasitics/$(1).spef $(CELL_LIBERTY)/sg13g2_stdcell_$(1).lib \
  $(REPLICA_VIEWS)/replica_$(BOARD_VIEW_$(1)).lib $(BUILD)/$(CHIP)/io_views/bondpad_70x70.lib
# $(1) modes, $(2) corner options, $(3) work folder
ELECTRICAL_LIMITS = timeout $(LAYOUT_CHECK_TIME) $(PYTHON_EXE) checks/electrical_limits.py --top rosefinch \
  --netlist $(BUILD)/$(CHIP)/final.v --layout $(BUILD)/$(CHIP)/final.def --sdc $(CHIP_SDC) \
  --config signoff/rosefinch.common.toml --modes $(1) --work $(3) --threads $(THREADS) $(2)

check-electrical-limits:
	$(call layout_check,check-electrical-limits,$(LAYOUT_CHECKS)/electrical_limits/electrical_limits.log,\
	  $(call ELECTRICAL_LIMITS,$(LIMITS_MODES),\
	    $(foreach corner,$(BOARD_CORNERS),$(call LIMITS_CORNER,$(corner),$(LIMITS_RUN))),\
	    $(LAYOUT_CHECKS)/electrical_limits),ELECTRICAL LIMITS PASS)

# In func at the slow corner, the forwarded clock register's output net with 100 times its extracted capacitance
LIMITS_FAULT_DIR := $(LAYOUT_CHECKS)/electrical_limits_fault

check-electrical-limits-fault:
	@mkdir -p $(LIMITS_FAULT_DIR)/run/parasitics
	@cp $(LIMITS_RUN)/report.json $(LIMITS_FAULT_DIR)/run/
	@$(DAMAGE) spef-capacitance $(LIMITS_RUN)/parasitics/slow_1p08V_125C.spef \
	  $(LIMITS_FAULT_DIR)/run/parasitics/slow_1p08V_125C.spef --pin 'u_clock_reset\.bus_clk_out_q\$$_DFF_PN0_:Q'
	$(call layout_fault,check-electrical-limits-fault,$(LIMITS_FAULT_DIR)/electrical_limits.log,\
	  $(call ELECTRICAL_LIMITS,func,$(call LIMITS_CORNER,slow_1p08V_125C,$(LIMITS_FAULT_DIR)/run),$(LIMITS_FAULT_DIR)),\
	  ^FAIL capacitance func slow_1p08V_125C: u_clock_reset\.bus_clk_out_q\$$_DFF_PN0_/Q [0-9.]+ pF. over its limit)

# REPLICA SEPARATION AND UTILISATION
SEPARATION_DEF ?= $(BUILD)/$(CHIP)/final.def
SEPARATION = $(LAYOUT_PYTHON) checks/separation_utilisation.py --def $(1) --replica-def $(BUILD)/replica/final.def \
  --lef $(TECH_LEF) $(CHIP_LEFS)

check-separation-utilisation:
	$(call layout_check,check-separation-utilisation,$(LAYOUT_CHECKS)/separation_utilisation/check.log,\
	  $(call SEPARATION,$(SEPARATION_DEF)),SEPARATION AND UTILISATION PASS)

# Three damaged chip layouts from placement, where the replicas are fixed: replica C 15 um closer to B, replica C
# mirrored, and a core 5 rows (19 um) taller than its content needs.
SEPARATION_FAULT_DEF ?= $(BUILD)/rosefinch/place.def
SEPARATION_FAULT_DIR := $(LAYOUT_CHECKS)/separation_utilisation_fault

check-separation-utilisation-fault:
	@mkdir -p $(SEPARATION_FAULT_DIR)
	@$(DAMAGE) def-replica-moved $(SEPARATION_FAULT_DEF) $(SEPARATION_FAULT_DIR)/moved.def --instance u_replica_c --move -15
	$(call layout_fault,check-separation-utilisation-fault (moved replica),$(SEPARATION_FAULT_DIR)/moved.log,\
	  $(call SEPARATION,$(SEPARATION_FAULT_DIR)/moved.def),^FAIL separation u_replica_b to u_replica_c)
	@$(DAMAGE) def-replica-flipped $(SEPARATION_FAULT_DEF) $(SEPARATION_FAULT_DIR)/flipped.def --instance u_replica_c
	$(call layout_fault,check-separation-utilisation-fault (mirrored replica),$(SEPARATION_FAULT_DIR)/flipped.log,\
	  $(call SEPARATION,$(SEPARATION_FAULT_DIR)/flipped.def),^FAIL replicas differ in orientation)
	@$(DAMAGE) def-rows $(SEPARATION_FAULT_DEF) $(SEPARATION_FAULT_DIR)/taller.def --rows 5
	$(call layout_fault,check-separation-utilisation-fault (taller core),$(SEPARATION_FAULT_DIR)/taller.log,\
	  $(call SEPARATION,$(SEPARATION_FAULT_DIR)/taller.def),^FAIL utilisation)

# CLOCK-TREE SLEW
# Measured only where a level's constraints limit the slew on clock paths (set_max_transition -clock_path): at every
# clock tree pin of its final layout, in each mode at each corner, with the parasitics of its last whole sign-off run.
SLEW_LIMITED := $(shell grep -l -E '^[^\#]*set_max_transition.*-clock_path' $(wildcard constraints/*.sdc) 2>/dev/null)
SLEW_MODES := func resync shift
SLEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_LIBERTY = $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_$(1).lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(1).lib
SLEW_LIBERTY_slow_1p08V_125C = $(CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(call SRAM_LIBERTY,slow_1p08V_125C)
SLEW_LIBERTY_typ_1p20V_25C = $(CELL_LIBERTY)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(call SRAM_LIBERTY,typ_1p20V_25C)
SLEW_LIBERTY_fast_1p32V_m40C = $(CELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(call SRAM_LIBERTY,fast_1p32V_m55C)
# The chip takes its pads and the replica's own timing view of the corner.
SLEW_CHIP_slow_1p08V_125C = $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(REPLICA_VIEWS)/replica_slow.lib
SLEW_CHIP_typ_1p20V_25C = $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(REPLICA_VIEWS)/replica_typ.lib
SLEW_CHIP_fast_1p32V_m40C = $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(REPLICA_VIEWS)/replica_fast.lib

# The chip's layout is the one that CHIP names. $(1) level, $(2) SDC, $(3) mode, $(4) corner, $(5) parasitics folder,
# $(6) work folder
slew_layout = $(if $(filter rosefinch,$(1)),$(CHIP),$(1))
CLOCK_SLEW = env SLEW_TOP=$(1) SLEW_NETLIST=$(BUILD)/$(call slew_layout,$(1))/final.v SLEW_SPEF=$(strip $(5))/$(4).spef SLEW_SDC=$(2) \
  SLEW_MODE=$(3) SLEW_CORNER=$(4) SLEW_REPORT=$(strip $(6))/$(1)_$(3)_$(4).tsv \
  SLEW_LIBERTY="$(SLEW_LIBERTY_$(4)) $(if $(filter rosefinch,$(1)),$(SLEW_CHIP_$(4)) \
    $(BUILD)/rosefinch/io_views/bondpad_70x70.lib)" \
  timeout $(LAYOUT_CHECK_TIME) sta -no_init -threads $(THREADS) -exit checks/clock_slew.tcl

define clock_slew_target
check-clock-slew-$(1)-$(2)-$(3):
	$$(call layout_check,check-clock-slew $(1) $(2) $(3),$$(LAYOUT_CHECKS)/clock_slew/$(1)_$(2)_$(3).log,\
	  $$(call CLOCK_SLEW,$(1),$$(if $$(filter rosefinch,$(1)),$$(CHIP_SDC),constraints/$(1).sdc),$(2),$(3),\
	    $$(BUILD)/signoff/$$(call slew_layout,$(1))/parasitics,$$(LAYOUT_CHECKS)/clock_slew),\
	  PASS clock slew)
SLEW_TARGETS += check-clock-slew-$(1)-$(2)-$(3)
endef
SLEW_TARGETS :=
$(foreach level,$(basename $(notdir $(SLEW_LIMITED))),$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),\
  $(eval $(call clock_slew_target,$(level),$(mode),$(corner))))))
.PHONY: $(SLEW_TARGETS)

check-clock-slew: $(SLEW_TARGETS)
	@if [ -z "$(SLEW_LIMITED)" ]; then \
	  echo "check-clock-slew: no SDC in constraints/ sets a clock-path slew limit (set_max_transition -clock_path)"; \
	  echo "check-clock-slew: PASS, nothing to measure"; \
	else \
	  echo "check-clock-slew: PASS, $(words $(SLEW_TARGETS)) modes and corners of $(notdir $(SLEW_LIMITED))"; \
	fi

# The replica's constraints with every clock path limited to 50 ps, which its tree exceeds.
check-clock-slew-fault:
	@mkdir -p $(LAYOUT_CHECKS)/clock_slew_fault
	@$(DAMAGE) sdc-clock-slew constraints/replica.sdc $(LAYOUT_CHECKS)/clock_slew_fault/replica.sdc --limit 0.05
	$(call layout_fault,check-clock-slew-fault,$(LAYOUT_CHECKS)/clock_slew_fault/clock_slew.log,\
	  $(call CLOCK_SLEW,replica,$(LAYOUT_CHECKS)/clock_slew_fault/replica.sdc,func,slow_1p08V_125C,\
	    $(BUILD)/signoff/replica/parasitics,$(LAYOUT_CHECKS)/clock_slew_fault),^FAIL clock slew replica func slow)

# PAD LIST
# The placed pad ring against the pad table of the Interface specification and the floorplan's pinout: edge, order,
# cell, signal, direction, drive and position of every pad, within 1 um. The pad LEFs are the run-time copies beside
# the layout.
PAD_DEF ?= $(BUILD)/$(CHIP)/final.def
PAD_LEFS ?= $(dir $(PAD_DEF))io_views/sg13g2_io.lef $(dir $(PAD_DEF))io_views/bondpad_70x70.lef
PAD_TABLE := doc/interface.rst
PAD_LIST = timeout $(LAYOUT_CHECK_TIME) $(PYTHON_EXE) checks/pad_list.py check --table $(PAD_TABLE) \
  --floorplan flow/rosefinch/floorplan.tcl --def $(1) --lef $(PAD_LEFS)
PAD_FAULT_DIR := $(LAYOUT_CHECKS)/pad_list_fault

.PHONY: check-pad-list check-pad-list-fault

check-pad-list:
	$(call layout_check,check-pad-list,$(LAYOUT_CHECKS)/pad_list/pad_list.log,$(call PAD_LIST,$(PAD_DEF)),PAD LIST PASS)

# Two damaged copies of the layout: bus_ad[3] and bus_ad[4] trade places, and spi_miso moves 2 um north.
check-pad-list-fault:
	@mkdir -p $(PAD_FAULT_DIR)
	@$(PYTHON_EXE) checks/pad_list.py swap $(PAD_DEF) $(PAD_FAULT_DIR)/swapped.def u_pad_bus_ad_3.u_io u_pad_bus_ad_4.u_io
	$(call layout_fault,check-pad-list-fault (swapped pads),$(PAD_FAULT_DIR)/swapped.log,\
	  $(call PAD_LIST,$(PAD_FAULT_DIR)/swapped.def),^FAIL bus_ad\[3\]: order)
	@$(PYTHON_EXE) checks/pad_list.py move $(PAD_DEF) $(PAD_FAULT_DIR)/moved.def u_pad_spi_miso.u_io --dy 2
	$(call layout_fault,check-pad-list-fault (moved pad),$(PAD_FAULT_DIR)/moved.log,\
	  $(call PAD_LIST,$(PAD_FAULT_DIR)/moved.def),^FAIL spi_miso: position 721.00 um .* 723.00 um)

# STRICT ANTENNA DECK
# The kit's antenna deck with only diodes counted as protection, on a level's GDS, with the worst ratios. A metal
# ratio up to 220 against the limit of 200 may stand; one over 220, or any via ratio over 20, fails. It takes about
# 3 minutes on the replica and 14 on the chip, so it runs outside sign-off.
.PHONY: check-antenna-strict check-antenna-strict-fault
ANTENNA_STRICT = timeout $(LAYOUT_CHECK_TIME) $(PYTHON_EXE) checks/antenna_strict.py --gds $(1) --top $(2) --work $(3)

# ANTENNA_REPLICA names the replica's layout as CHIP names the chip's, for instance replica-metal.
ANTENNA_REPLICA ?= replica

check-antenna-strict:
	$(call layout_check,check-antenna-strict ($(ANTENNA_REPLICA)),$(BUILD)/checks/antenna_strict/$(ANTENNA_REPLICA).log,\
	  $(call ANTENNA_STRICT,$(BUILD)/$(ANTENNA_REPLICA)/final.gds,replica,$(BUILD)/checks/antenna_strict/$(ANTENNA_REPLICA)),\
	  ANTENNA STRICT PASS)
	$(call layout_check,check-antenna-strict ($(CHIP)),$(LAYOUT_CHECKS)/antenna_strict/$(CHIP).log,\
	  $(call ANTENNA_STRICT,$(BUILD)/$(CHIP)/final.gds,rosefinch,$(LAYOUT_CHECKS)/antenna_strict/$(CHIP)),\
	  ANTENNA STRICT PASS)

# The replica's GDS held to a metal ratio of 150, which its worst gates exceed.
check-antenna-strict-fault:
	$(call layout_fault,check-antenna-strict-fault,$(BUILD)/checks/antenna_strict_fault/replica.log,\
	  $(call ANTENNA_STRICT,$(BUILD)/replica/final.gds,replica,$(BUILD)/checks/antenna_strict_fault) --allowed 150,\
	  ^FAIL [0-9]+ gates over 150 on metal)

# HAND-OFF
# Each level's GDS, abstract, timing views, netlist, parasitics and one resolved SDC per mode, with timing reports of
# every mode and corner, in build/handoff/LEVEL, and a manifest of it all. The parasitics are those of the level's
# last whole sign-off run, which must have read the level's final layout. The chip is timed with the replica's
# timing views as they are handed off.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := replica rosefinch
HANDOFF_MODES := func resync shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_STDCELL_LIBERTY ?= $(CELL_LIBERTY)
HANDOFF_SRAMS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
HANDOFF_STA = timeout 900 sta -no_init -threads $(THREADS) -exit

# The flow's views are named by the first word of the corner, and the SRAM and pad views by corners of their own.
handoff_view = $(firstword $(subst _, ,$(1)))
handoff_sram_corner = $(subst m40C,m55C,$(1))
handoff_pad_slow_1p08V_125C := slow_1p08V_3p0V_125C
handoff_pad_typ_1p20V_25C := typ_1p2V_3p3V_25C
handoff_pad_fast_1p32V_m40C := fast_1p32V_3p6V_m40C
handoff_liberty_replica = $(HANDOFF_STDCELL_LIBERTY)/sg13g2_stdcell_$(1).lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(sram)_$(call handoff_sram_corner,$(1)).lib)
handoff_liberty_rosefinch = $(HANDOFF_STDCELL_LIBERTY)/sg13g2_stdcell_$(1).lib \
  $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(handoff_pad_$(1)).lib $(BUILD)/rosefinch/io_views/bondpad_70x70.lib \
  $(HANDOFF)/replica/replica_$(1).lib

# In shift, test_mode turns off the output drivers of gpio[5:0], which carry the scan inputs, so their output delays
# time nothing there. As in the chip's layout flow, these six ends may stay untimed in shift and no other end may.
handoff_untimed_rosefinch_shift := gpio[0] gpio[1] gpio[2] gpio[3] gpio[4] gpio[5]

# The chip's views are timed through the replica's, so they are written again when those change.
$(BUILD)/rosefinch/views.inputs: $(REPLICA_VIEWS)/replica.lef \
  $(foreach corner,slow typ fast,$(REPLICA_VIEWS)/replica_$(corner).lib)
$(REPLICA_VIEWS)/replica.lef: $(REPLICA_VIEWS)/done ;
$(REPLICA_VIEWS)/replica_%.lib: $(REPLICA_VIEWS)/done ;

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

# $(1) level
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/views/done
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/views/$(1).lef $$@
$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/done
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/views/$(1)_$$(call handoff_view,$$*).lib $$@
$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/signoff/$(1)/parasitics/%.spef $(BUILD)/signoff/$(1)/report.json \
  $(BUILD)/$(1)/final.def
	@mkdir -p $$(@D)
	@hash=$$$$(sha256sum $(BUILD)/$(1)/final.def | cut -d ' ' -f 1); \
	if ! grep -q "\"$$$$hash\"" $(BUILD)/signoff/$(1)/report.json; then \
	  echo "$(1) hand-off: the sign-off run in $(BUILD)/signoff/$(1) read another layout than $(BUILD)/$(1)/final.def"; \
	  exit 1; \
	fi
	cp $$< $$@

# The spare cells, for the next metal-only change: each instance with its cell, place and group.
$(HANDOFF)/$(1)/$(1)_spares.tsv: $(BUILD)/$(1)/final.def flow/handoff/spares.py
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) flow/handoff/spares.py --level $(1) --def $$< --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --output $$@

$(HANDOFF)/$(1)/timing/slack.tsv: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(1)/timing/$(mode)_$(corner).rpt))
	@{ printf 'level\tmode\tcorner\tclock\tsetup_wns_ns\tsetup_tns_ns\tsetup_failing\tsetup_ends\t'; \
	  printf 'hold_wns_ns\thold_tns_ns\thold_failing\thold_ends\n'; \
	  cat $$(patsubst $(HANDOFF)/$(1)/timing/%.rpt,$(HANDOFF)/logs/$(1)/%.clocks.tsv,$$^); } > $$@
	@{ printf 'level\tmode\tcorner\tdirection\tports\tclock\tmax_delay_ns\tmin_delay_ns\tsetup_slack_ns\t'; \
	  printf 'hold_slack_ns\tmet\n'; \
	  cat $$(patsubst $(HANDOFF)/$(1)/timing/%.rpt,$(HANDOFF)/logs/$(1)/%.ports.tsv,$$^); } > $$(@D)/ports.tsv

# The chip's pad list with its pinout, from its final layout, written only when it matches the interface's pad table
$(HANDOFF)/$(1)/$(1)_pads.tsv: $(BUILD)/$(1)/final.def $(PAD_TABLE) checks/pad_list.py flow/rosefinch/floorplan.tcl
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) checks/pad_list.py check --table $(PAD_TABLE) --floorplan flow/rosefinch/floorplan.tcl --def $$< \
	  --lef $(BUILD)/$(1)/io_views/sg13g2_io.lef $(BUILD)/$(1)/io_views/bondpad_70x70.lef --write $$@ > $(HANDOFF)/$(1)_pads.log \
	  || { tail -n 20 $(HANDOFF)/$(1)_pads.log; exit 1; }
	@grep '^pad list:' $(HANDOFF)/$(1)_pads.log

handoff_files_$(1) := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) $(HANDOFF)/$(1)/timing/slack.tsv \
  $(HANDOFF)/$(1)/$(1)_spares.tsv $(if $(filter rosefinch%,$(1)),$(HANDOFF)/$(1)/$(1)_pads.tsv)
handoff-$(1): $$(handoff_files_$(1))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# One session for each mode, with every corner loaded, writes the mode's SDC. $(1) level, $(2) mode
define handoff_constraints
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF)/$(1)/$(1).v constraints/$(1).sdc flow/handoff/constraints.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $(call handoff_liberty_$(1),$(corner)))
	@mkdir -p $(HANDOFF)/logs/$(1)
	@env HANDOFF_LEVEL=$(1) HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SDC=constraints/$(1).sdc HANDOFF_OUTPUT=$$@ \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBERTY_$(corner)="$(call handoff_liberty_$(1),$(corner))" \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	  $(HANDOFF_STA) flow/handoff/constraints.tcl > $(HANDOFF)/logs/$(1)/$(2).sdc.log 2>&1 \
	  || { grep -a '^FAIL\|Error' $(HANDOFF)/logs/$(1)/$(2).sdc.log; exit 1; }
	@grep -a '^resolved ' $(HANDOFF)/logs/$(1)/$(2).sdc.log
endef

# One session for each mode and corner, from the final netlist, the corner's parasitics and the level's SDC.
# $(1) level, $(2) mode, $(3) corner
define handoff_timing
$(HANDOFF)/$(1)/timing/$(2)_$(3).rpt: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef constraints/$(1).sdc \
  flow/handoff/timing.tcl $(call handoff_liberty_$(1),$(3))
	@mkdir -p $$(@D) $(HANDOFF)/logs/$(1)
	@env HANDOFF_LEVEL=$(1) HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef HANDOFF_SDC=constraints/$(1).sdc \
	  HANDOFF_LIBERTY="$(call handoff_liberty_$(1),$(3))" HANDOFF_UNTIMED="$(handoff_untimed_$(1)_$(2))" \
	  HANDOFF_WORK=$(HANDOFF)/logs/$(1) \
	  $(HANDOFF_STA) flow/handoff/timing.tcl > $(HANDOFF)/logs/$(1)/$(2)_$(3).log 2>&1 \
	  || { grep -a '^FAIL\|Error' $(HANDOFF)/logs/$(1)/$(2)_$(3).log; exit 1; }
	@mv $(HANDOFF)/logs/$(1)/$(2)_$(3).rpt $$@
	@grep -a '^timed ' $(HANDOFF)/logs/$(1)/$(2)_$(3).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_constraints,$(level),$(mode)))\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

# The manifest is written on every call, so that it names the checkout as it stands.
$(HANDOFF)/manifest.tsv: $(foreach level,$(HANDOFF_LEVELS),$(handoff_files_$(level))) FORCE
	@bash flow/handoff/manifest.sh $(HANDOFF) $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/signoff/$(level)/report.json)
	@echo "hand-off: $(HANDOFF), $$(grep -vc '^#' $@) lines in $@"

handoff: $(HANDOFF)/manifest.tsv

# WHOLE SIGN-OFF
# Every level rebuilt from the committed files to GDS, a whole sign-off run of each level, one at a time, then every
# check of the project's own, the exit-criteria runs and the hand-off views. It fails unless each level gives
# SIGNOFF PASS and every step passes. make -n signoff prints the commands of every step without running them.
signoff:
	@MAKE='$(MAKE)' BUILD='$(BUILD)' bash checks/signoff.sh
