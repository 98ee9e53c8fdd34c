# PROJECT CHECKS
# Each target prints the check's own lines and one verdict. It fails when the check fails, when the check cannot run
# (a missing input, a tool error, a time-out) and when the log holds no PASS line of the check.

BUILD ?= build
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
export PDK_ROOT FLOW_HOME

CHECKS_DIR := $(BUILD)/checks
CHECK_TIME_LIMIT := 600

.PHONY: check-chains check-chains-fault check-scan-shift check-scan-shift-fault check-four-state \
        check-four-state-fault check-floorplan check-floorplan-fault check-all

check-all: check-chains check-chains-fault check-scan-shift check-scan-shift-fault check-four-state \
           check-four-state-fault check-floorplan check-floorplan-fault

# INPUTS
# NETLIST is a replica netlist for the chain check and a chip netlist for the scan shift and four-state runs, which
# then take the replica from REPLICA_NETLIST. Without NETLIST the checks run on the RTL. DEF is a replica layout, and
# its chain figures come from the netlist beside it (place.v beside place.def), or else from the synthesized one.
NETLIST ?=
REPLICA_NETLIST ?= $(BUILD)/replica/synth.v
DEF ?= $(BUILD)/replica/place.def
CHAIN_NETLIST ?= $(firstword $(wildcard $(basename $(DEF)).v) $(BUILD)/replica/synth.v)
FLOW_SCRIPTS ?= $(sort $(wildcard flow/replica/*.tcl))

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
PAD_MODELS := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_MODELS := $(CELL_MODELS) $(PAD_MODELS) $(SRAM_MODELS)
# RTL_DIR and TB_FILES name the sources of the chip's runs: a functional ECO takes its patched copy.
RTL_DIR ?= rtl
TB_FILES ?= tb/files.f
RTL_SOURCES := $(sort $(wildcard $(RTL_DIR)/*.v))

# SIMULATOR
# The simulator is four-state, and registers start unknown. FUNCTIONAL selects the SRAM models' behaviour without
# timing, and netlists run without specify blocks. The chip's pad wrappers hold bond pads, which the kit models
# nowhere, so every run takes an empty model of them.
SIMULATE = timeout $(CHECK_TIME_LIMIT) poppy sim --threads $(THREADS) --build-threads $(THREADS) +define+FUNCTIONAL
SIMULATE_RTL = $(SIMULATE) -I $(RTL_DIR) checks/bondpad_70x70.v
SIMULATE_NETLIST = $(SIMULATE) -nospecify -I $(RTL_DIR) checks/bondpad_70x70.v

# Lines of the checks themselves, and the simulator's own errors, are copied to the terminal. When a check fails, the
# first lines of the tools' errors follow.
CHECK_LINES := ^(CHAIN|block|SCAN|FOUR|FLOORPLAN|FAIL|PASS|USED|NOT CHECKED|START|STATUS|ID |SHIFT|flops|design|[0-9]+ samples|ERROR|FATAL|Error)
TOOL_ERRORS := : error:|^\[ERROR|^Error

# LAYOUT READER
FLOORPLAN_RUN = timeout $(CHECK_TIME_LIMIT) $(OPENROAD) -no_splash -threads $(THREADS) -exit checks/floorplan_targets.tcl

# CANNED STEPS
# $(1) is a file list; each must be readable.
define require_files
	@for file in $(1); do \
	  if [ ! -r "$$file" ]; then echo "$@: FAIL, cannot read $$file"; exit 1; fi; \
	done
endef

# Runs command $(3) into log $(2) and passes only on exit 0 with the line $(4) in the log. $(1) names the check.
define run_check
	@mkdir -p $(dir $(2))
	@status=0; $(3) > $(2) 2>&1 || status=$$?; \
	grep -E '$(CHECK_LINES)' $(2) | grep -v 'A_BIST_EN change' || true; \
	if [ $$status -eq 0 ] && grep -q '^$(strip $(4))' $(2); then \
	  echo "$(1): PASS, log $(2)"; \
	else \
	  grep -m 5 -E '$(TOOL_ERRORS)' $(2) || true; echo "$(1): FAIL with status $$status, log $(2)"; exit 1; \
	fi
endef

# Runs command $(3) on a bad input into log $(2) and passes only when it fails with a line that matches $(4), the
# fault that was put in. Any other failure, such as a source that does not compile, is not a catch.
define expect_failure
	@mkdir -p $(dir $(2))
	@status=0; $(3) > $(2) 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -Eq '$(strip $(4))' $(2); then \
	  echo "caught:"; grep -E '^(FAIL|FATAL|ERROR|CHAIN [0-9]+ replicas)' $(2) | grep -v 'A_BIST_EN change' | head -n 12; \
	  echo "$(1): PASS, the check failed on the bad input, log $(2)"; \
	else \
	  echo "$(1): FAIL, the check did not catch the bad input (status $$status), log $(2)"; exit 1; \
	fi
endef

# CHAIN CHECK
# The replica's chains in simulation: each rotated segment shifted by the core gate alone, then each whole chain.
CHAIN_SOURCES = $(if $(1),$(1),$(RTL_SOURCES))
CHAIN_RUN = $(if $(1),$(SIMULATE_NETLIST),$(SIMULATE_RTL)) --top chain_check_tb $(call CHAIN_SOURCES,$(1)) \
  $(CELL_MODELS) $(SRAM_MODELS) checks/chain_check_tb.sv

check-chains:
	$(call require_files,$(NETLIST) $(CELL_MODELS) $(SRAM_MODELS))
	$(call run_check,check-chains,$(CHECKS_DIR)/chains/chains.log,$(call CHAIN_RUN,$(NETLIST)),CHAIN CHECK PASS)

# One fetch-stage flop, in the rotated segment of chain 0, is moved onto the memory gate.
CHAIN_FAULT_NETLIST = $(if $(NETLIST),$(NETLIST),$(BUILD)/replica/synth.v)

check-chains-fault:
	$(call require_files,$(CHAIN_FAULT_NETLIST) $(CELL_MODELS) $(SRAM_MODELS))
	@mkdir -p $(CHECKS_DIR)/chains_fault
	@tclsh checks/damage.tcl netlist-clock $(CHAIN_FAULT_NETLIST) $(CHECKS_DIR)/chains_fault/replica.v
	$(call expect_failure,check-chains-fault,$(CHECKS_DIR)/chains_fault/chains.log,\
	  $(call CHAIN_RUN,$(CHECKS_DIR)/chains_fault/replica.v),^FAIL chain 0 rotated segment)

# SCAN SHIFT
# The chain check of the same replica, RTL or netlist, gives the replica chain lengths, and the chip's chains 0 to 3
# must be three times as long. While the chains shift, the SRAM controls take shifted data, which the SRAM wrappers'
# A_BIST_EN assertion reports. Those reports are counted apart, and only one before the shift fails the check.
SCAN_SHIFT_RUN = $(if $(2),$(SIMULATE_NETLIST),$(SIMULATE_RTL) -I $(1)) --error-exit 0 --top scan_shift_tb \
  $(if $(2),$(2),$(1)/*.v) $(KIT_MODELS) checks/scan_shift_tb.sv

# $(1) is the work folder, $(2) the replica netlist or nothing for the RTL, $(3) the chip's RTL folder, $(4) the chip
# netlists or nothing, $(5) the line that a caught fault prints or nothing for a normal run.
define scan_shift
	@mkdir -p $(1)
	@status=0; $(call CHAIN_RUN,$(2)) > $(1)/chains.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^CHAIN CHECK PASS' $(1)/chains.log; then \
	  grep -E '$(CHECK_LINES)' $(1)/chains.log; echo "$@: FAIL, the replica's chain check did not pass, log $(1)/chains.log"; \
	  exit 1; \
	fi; \
	awk '/^CHAIN [0-3] rotated/ { printf "+replica_chain_%s=%s\n", $$2, $$6 }' $(1)/chains.log > $(1)/lengths.f; \
	echo "replica chain lengths from $(if $(2),$(2),the RTL):" $$(cat $(1)/lengths.f)
	@status=0; $(call SCAN_SHIFT_RUN,$(3),$(4)) -f $(1)/lengths.f > $(1)/scan_shift.log 2>&1 || status=$$?; \
	grep -E '$(CHECK_LINES)' $(1)/scan_shift.log | grep -v 'A_BIST_EN change' || true; \
	awk '/^SHIFT START/ { shifting = 1 } /A_BIST_EN change/ { if (shifting) during++; else before++ } \
	  END { printf "SRAM A_BIST_EN reports: %d before the shift, %d while shifting\n", before, during; exit (before > 0) }' \
	  $(1)/scan_shift.log || status=1; \
	if [ -z '$(5)' ]; then \
	  if [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(1)/scan_shift.log; then \
	    echo "$@: PASS, log $(1)/scan_shift.log"; \
	  else \
	    grep -m 5 -E '$(TOOL_ERRORS)' $(1)/scan_shift.log || true; \
	    echo "$@: FAIL with status $$status, log $(1)/scan_shift.log"; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -Eq '$(5)' $(1)/scan_shift.log; then \
	  echo "$@: PASS, the check failed on the bad input, log $(1)/scan_shift.log"; \
	else \
	  echo "$@: FAIL, the check did not catch the bad input (status $$status), log $(1)/scan_shift.log"; exit 1; \
	fi
endef

check-scan-shift:
	$(call require_files,$(NETLIST) $(if $(NETLIST),$(REPLICA_NETLIST)) $(KIT_MODELS))
	$(call scan_shift,$(CHECKS_DIR)/scan_shift,$(if $(NETLIST),$(REPLICA_NETLIST)),$(RTL_DIR),$(if $(NETLIST),$(NETLIST) $(REPLICA_NETLIST)),)

# Replica B gets a copy of the replica in which two blocks of chain 2's rotated segment trade places.
check-scan-shift-fault:
	$(call require_files,$(KIT_MODELS))
	@mkdir -p $(CHECKS_DIR)/scan_shift_fault
	@tclsh checks/damage.tcl rtl-reorder rtl $(CHECKS_DIR)/scan_shift_fault/rtl
	$(call scan_shift,$(CHECKS_DIR)/scan_shift_fault,,$(CHECKS_DIR)/scan_shift_fault/rtl,,^FAIL chain [0-3]: the three replica blocks differ)

# FOUR-STATE RUN
# A monitor bound into every kit clock gate fails the run on an unknown enable from the reset on.
FOUR_STATE_RUN = $(if $(2),$(SIMULATE_NETLIST),$(SIMULATE_RTL) -I $(1)) --top four_state_tb \
  $(if $(2),$(2),$(1)/*.v) $(KIT_MODELS) checks/four_state_tb.sv checks/gate_enable_monitor.sv

check-four-state:
	$(call require_files,$(NETLIST) $(if $(NETLIST),$(REPLICA_NETLIST)) $(KIT_MODELS))
	$(call run_check,check-four-state,$(CHECKS_DIR)/four_state/four_state.log,\
	  $(call FOUR_STATE_RUN,$(RTL_DIR),$(if $(NETLIST),$(NETLIST) $(REPLICA_NETLIST))),FOUR STATE PASS)

# The port stage's bus_ale flop loses its reset value, and then a clock gate's enable takes an undriven term.
FOUR_STATE_FAULT_DIR := $(CHECKS_DIR)/four_state_fault

check-four-state-fault:
	$(call require_files,$(KIT_MODELS))
	@mkdir -p $(FOUR_STATE_FAULT_DIR)
	@tclsh checks/damage.tcl rtl-reset rtl $(FOUR_STATE_FAULT_DIR)/rtl
	$(call expect_failure,check-four-state-fault (reset),$(FOUR_STATE_FAULT_DIR)/four_state.log,\
	  $(call FOUR_STATE_RUN,$(FOUR_STATE_FAULT_DIR)/rtl,),^FAIL bus_ale is X)
	@tclsh checks/damage.tcl rtl-gate-enable rtl $(FOUR_STATE_FAULT_DIR)/rtl_gate
	$(call expect_failure,check-four-state-fault (gate enable),$(FOUR_STATE_FAULT_DIR)/four_state_gate.log,\
	  $(call FOUR_STATE_RUN,$(FOUR_STATE_FAULT_DIR)/rtl_gate,),^FAIL clock gate .*u_count_a_gate.* enable is x)

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_DIR := $(CHECKS_DIR)/floorplan

define floorplan_chains
	@mkdir -p $(1)
	@status=0; $(call CHAIN_RUN,$(CHAIN_NETLIST)) > $(1)/chains.log 2>&1 || status=$$?; \
	grep -E '^CHAIN' $(1)/chains.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^CHAIN CHECK PASS' $(1)/chains.log; then \
	  grep -m 5 -E '$(TOOL_ERRORS)' $(1)/chains.log || true; \
	  echo "$@: FAIL, the chain check of $(CHAIN_NETLIST) did not pass, log $(1)/chains.log"; exit 1; \
	fi
endef

# The level is that of the DEF's folder, so that DEF=build/rosefinch/place.def checks the chip. The chip's layout is
# read with its pad and bond pad LEFs and the replica's abstract, and has no chain figures of its own.
FLOORPLAN_LEVEL ?= $(if $(filter rosefinch rosefinch-eco,$(notdir $(patsubst %/,%,$(dir $(DEF))))),rosefinch,replica)
CHIP_FLOORPLAN_DEF ?= $(if $(filter rosefinch,$(FLOORPLAN_LEVEL)),$(DEF),$(BUILD)/rosefinch/place.def)
CHIP_FLOORPLAN_LEFS = $(BUILD)/rosefinch/io_views/sg13g2_io.lef $(BUILD)/rosefinch/io_views/bondpad_70x70.lef \
  $(REPLICA_VIEWS)/replica.lef
# SPARES_USED names the spares that a metal-only change took.
SPARES_USED ?=
CHIP_FLOORPLAN_RUN = env CHECK_LEVEL=rosefinch CHECK_LEFS="$(CHIP_FLOORPLAN_LEFS)" SPARES_USED="$(SPARES_USED)" $(FLOORPLAN_RUN)

.PHONY: check-floorplan-replica check-floorplan-rosefinch check-floorplan-replica-fault check-floorplan-rosefinch-fault
check-floorplan: check-floorplan-$(FLOORPLAN_LEVEL)
check-floorplan-fault: check-floorplan-$(FLOORPLAN_LEVEL)-fault

check-floorplan-replica:
	$(call require_files,$(DEF) $(CHAIN_NETLIST) $(FLOW_SCRIPTS) $(CELL_MODELS) $(SRAM_MODELS))
	$(call floorplan_chains,$(FLOORPLAN_DIR))
	$(call run_check,check-floorplan,$(FLOORPLAN_DIR)/floorplan.log,\
	  env CHECK_DEF=$(DEF) CHAIN_REPORT=$(FLOORPLAN_DIR)/chains.log FLOW_SCRIPTS="$(FLOW_SCRIPTS)" $(FLOORPLAN_RUN),\
	  FLOORPLAN TARGETS PASS)

check-floorplan-rosefinch:
	$(call require_files,$(CHIP_FLOORPLAN_DEF) $(CHIP_FLOORPLAN_LEFS))
	$(call run_check,check-floorplan (rosefinch),$(FLOORPLAN_DIR)/rosefinch.log,\
	  env CHECK_DEF=$(CHIP_FLOORPLAN_DEF) $(CHIP_FLOORPLAN_RUN),FLOORPLAN TARGETS PASS)

# Five bad layouts, each of which must fail on its own fault: the data SRAM flipped to FS, gpio_in[0] moved to the
# south edge, one cell moved into the data SRAM's keep-out, spare group 00 removed, and a spare tie net given nine
# loads.
FLOORPLAN_FAULT_DIR := $(CHECKS_DIR)/floorplan_fault

check-floorplan-replica-fault:
	$(call require_files,$(DEF) $(CHAIN_NETLIST) $(FLOW_SCRIPTS) $(CELL_MODELS) $(SRAM_MODELS))
	$(call floorplan_chains,$(FLOORPLAN_FAULT_DIR))
	@tclsh checks/damage.tcl def-flip $(DEF) $(FLOORPLAN_FAULT_DIR)/flipped.def
	$(call expect_failure,check-floorplan-fault (flipped macro),$(FLOORPLAN_FAULT_DIR)/flipped.log,\
	  env CHECK_DEF=$(FLOORPLAN_FAULT_DIR)/flipped.def CHAIN_REPORT=$(FLOORPLAN_FAULT_DIR)/chains.log \
	  FLOW_SCRIPTS="$(FLOW_SCRIPTS)" $(FLOORPLAN_RUN),^FAIL macro u_dsram)
	@tclsh checks/damage.tcl def-pin $(DEF) $(FLOORPLAN_FAULT_DIR)/moved_pin.def
	$(call expect_failure,check-floorplan-fault (moved pin),$(FLOORPLAN_FAULT_DIR)/moved_pin.log,\
	  env CHECK_DEF=$(FLOORPLAN_FAULT_DIR)/moved_pin.def CHAIN_REPORT=$(FLOORPLAN_FAULT_DIR)/chains.log \
	  FLOW_SCRIPTS="$(FLOW_SCRIPTS)" $(FLOORPLAN_RUN),^FAIL pin gpio_in\[0\])
	@tclsh checks/damage.tcl def-keepout $(DEF) $(FLOORPLAN_FAULT_DIR)/keepout.def
	$(call expect_failure,check-floorplan-fault (cell in a keep-out),$(FLOORPLAN_FAULT_DIR)/keepout.log,\
	  env CHECK_DEF=$(FLOORPLAN_FAULT_DIR)/keepout.def CHAIN_REPORT=$(FLOORPLAN_FAULT_DIR)/chains.log \
	  FLOW_SCRIPTS="$(FLOW_SCRIPTS)" $(FLOORPLAN_RUN),^FAIL 1 cells inside the .* keep-out of u_dsram)
	@tclsh checks/damage.tcl def-spare-group $(DEF) $(FLOORPLAN_FAULT_DIR)/spare_group.def
	$(call expect_failure,check-floorplan-fault (spare group removed),$(FLOORPLAN_FAULT_DIR)/spare_group.log,\
	  env CHECK_DEF=$(FLOORPLAN_FAULT_DIR)/spare_group.def CHAIN_REPORT=$(FLOORPLAN_FAULT_DIR)/chains.log \
	  FLOW_SCRIPTS="$(FLOW_SCRIPTS)" $(FLOORPLAN_RUN),^FAIL largest distance from a logic cell to a spare group)
	@tclsh checks/damage.tcl def-tie-load $(DEF) $(FLOORPLAN_FAULT_DIR)/tie_load.def
	$(call expect_failure,check-floorplan-fault (tie net of nine loads),$(FLOORPLAN_FAULT_DIR)/tie_load.log,\
	  env CHECK_DEF=$(FLOORPLAN_FAULT_DIR)/tie_load.def CHAIN_REPORT=$(FLOORPLAN_FAULT_DIR)/chains.log \
	  FLOW_SCRIPTS="$(FLOW_SCRIPTS)" $(FLOORPLAN_RUN),^FAIL tie net spare_01_low_0 has 9 loads)

# Two bad chip layouts: spare group 00 removed from the west end of the south strip, and one cell of the metal
# revision row moved out of its place.
check-floorplan-rosefinch-fault:
	$(call require_files,$(CHIP_FLOORPLAN_DEF) $(CHIP_FLOORPLAN_LEFS))
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	@tclsh checks/damage.tcl def-spare-group $(CHIP_FLOORPLAN_DEF) $(FLOORPLAN_FAULT_DIR)/rosefinch_spare_group.def
	$(call expect_failure,check-floorplan-fault (chip spare group),$(FLOORPLAN_FAULT_DIR)/rosefinch_spare_group.log,\
	  env CHECK_DEF=$(FLOORPLAN_FAULT_DIR)/rosefinch_spare_group.def $(CHIP_FLOORPLAN_RUN),\
	  ^FAIL largest distance from a logic cell to a spare group)
	@tclsh checks/damage.tcl def-revision $(CHIP_FLOORPLAN_DEF) $(FLOORPLAN_FAULT_DIR)/rosefinch_revision.def
	$(call expect_failure,check-floorplan-fault (metal revision row),$(FLOORPLAN_FAULT_DIR)/rosefinch_revision.log,\
	  env CHECK_DEF=$(FLOORPLAN_FAULT_DIR)/rosefinch_revision.def $(CHIP_FLOORPLAN_RUN),\
	  ^FAIL metal revision cell u_metal_revision.u_(low|high)_[0-9] stands [0-9.]+ um from its neighbour)

# The default goal is cleared, so that the first target of the Makefile after its include line stays the default.
.DEFAULT_GOAL :=

# BENCH
# One run of the chip bench in the team's simulator, from the repository root: make bench RUN=workload.
RUN ?= isa
.PHONY: bench bench-all
BENCH_PLUSARGS ?=
bench:
	@mkdir -p $(CHECKS_DIR)
	@timeout $(CHECK_TIME_LIMIT) poppy sim --threads 1 -f $(TB_FILES) $(RTL_SOURCES) --top rosefinch_tb +test=$(RUN) \
	  $(BENCH_PLUSARGS) +period_ns=10 > $(CHECKS_DIR)/bench_$(RUN).log 2>&1 || true; \
	tail -n 1 $(CHECKS_DIR)/bench_$(RUN).log; \
	tail -n 1 $(CHECKS_DIR)/bench_$(RUN).log | grep -q '^BENCH PASS'

BENCH_RUNS := isa workload bus irq march resync_a resync_b resync_c flag_phases repair_unrecoverable resets spin \
  repair_cap_a repair_cap_b repair_cap_c repair_cap_command
bench-all:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) -s bench RUN=$$run > /dev/null 2>&1 && echo "$$run: pass" || { echo "$$run: FAIL"; failed=1; }; \
	done; exit $$failed
