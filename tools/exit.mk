# EXIT CRITERIA
# Each target runs its criterion on the RTL or on the final netlists, logs under build/exit/ and prints one verdict
# line. The verdict is read from the run's own log, so a run that does not start, is cut short or prints no verdict
# fails. make exit-criteria runs them all and fails if any fails.

EXIT_DEFAULT_GOAL := $(.DEFAULT_GOAL)
EXIT_DIR ?= $(BUILD)/exit
EXIT_RESYNC_LIMIT := 1600

# The checks' own default of REPLICA_NETLIST is the synthesized replica. These targets take the final one unless
# REPLICA_NETLIST is given on the command line or in the environment.
EXIT_NETLIST = $(or $(NETLIST),$(BUILD)/rosefinch/final.v)
EXIT_REPLICA_NETLIST = $(if $(filter file undefined,$(origin REPLICA_NETLIST)),$(BUILD)/replica/final.v,$(REPLICA_NETLIST))

.PHONY: exit-criteria exit-march-rtl exit-march-netlist exit-march-fault exit-corruption-rtl exit-corruption-netlist \
        exit-scan-shift

EXIT_EXTRA ?=
EXIT_TARGETS := exit-march-rtl exit-march-netlist exit-march-fault exit-corruption-rtl exit-corruption-netlist \
                exit-scan-shift exit-scrub-stuck-bit $(EXIT_EXTRA)

exit-criteria:
	@failed=""; for target in $(EXIT_TARGETS); do \
	  $(MAKE) --no-print-directory -s $$target || failed="$$failed $$target"; \
	done; \
	if [ -z "$$failed" ]; then echo "exit-criteria: PASS, all $(words $(EXIT_TARGETS)) targets"; \
	else echo "exit-criteria: FAIL in$$failed"; exit 1; fi

# BENCH COMMANDS
# The monitor decodes the bench's SPI reads of the BIST result registers at the pins, for the March runs.
EXIT_BENCH_RTL = $(SIMULATE_RTL) -f $(TB_FILES) $(RTL_SOURCES)
EXIT_BENCH_NETLIST = $(SIMULATE_NETLIST) -f $(TB_FILES) $(EXIT_NETLIST) $(EXIT_REPLICA_NETLIST)
EXIT_BENCH_TOP = --top rosefinch_tb +period_ns=10
EXIT_MONITOR := checks/exit_bist_monitor.sv

# Runs command $(2) into log $(1) and leaves its exit status and time in the shell variables status and seconds.
define exit_run
mkdir -p "$$(dirname $(1))"; start=$$(date +%s); status=0; \
$(2) > $(1) 2>&1 || status=$$?; \
seconds=$$(( $$(date +%s) - start ))
endef

# A bench run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL line. Any other end is added to
# the shell variable reason.
define bench_verdict
if [ $$status -ne 0 ]; then reason="$$reason, simulator status $$status"; fi; \
if [ "$$(tail -n 1 $(1))" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $(1); then reason="$$reason, no BENCH PASS"; fi
endef

# MARCH TEST
# Each of the six macros must show a pass in the BIST_RESULT of a completed test, and none may show a fail.
define march_verdict
grep -E '^(MARCH|March|BENCH)' $(2) || true; \
reason=""; \
$(call bench_verdict,$(2)); \
macros=$$(awk '/^MARCH BIST_RESULT .* test completed$$/ { done = 1 } \
  done && /^MARCH macro [0-5] \(.*\): pass$$/ { pass[$$3] = 1 } /^MARCH macro [0-5] \(.*\): (FAIL|unknown)$$/ { bad = 1 } \
  END { if (!bad) for (m in pass) n++; print n + 0 }' $(2)); \
if [ "$$macros" -ne 6 ]; then reason="$$reason, $$macros of six macros shown passing"; fi; \
if [ -z "$$reason" ]; then \
  echo "$(1): PASS, the March test passed on all six macros, log $(2) ($$seconds s)"; \
else \
  grep -m 5 -E '$(TOOL_ERRORS)' $(2) || true; \
  echo "$(1): FAIL$$reason, log $(2) ($$seconds s)"; exit 1; \
fi
endef

exit-march-rtl:
	$(call require_files,$(RTL_SOURCES) $(EXIT_MONITOR))
	@$(call exit_run,$(EXIT_DIR)/march_rtl.log,$(EXIT_BENCH_RTL) $(EXIT_MONITOR) $(EXIT_BENCH_TOP) +test=march); \
	$(call march_verdict,$@,$(EXIT_DIR)/march_rtl.log)

exit-march-netlist:
	$(call require_files,$(EXIT_NETLIST) $(EXIT_REPLICA_NETLIST) $(EXIT_MONITOR))
	@echo "$@: chip $(EXIT_NETLIST), replica $(EXIT_REPLICA_NETLIST)"
	@$(call exit_run,$(EXIT_DIR)/march_netlist.log,$(EXIT_BENCH_NETLIST) $(EXIT_MONITOR) $(EXIT_BENCH_TOP) +test=march); \
	$(call march_verdict,$@,$(EXIT_DIR)/march_netlist.log)

# MARCH TEST WITH A STUCK BIT
# Bit 5 of replica B's data SRAM (macro 3) reads 0, on the RTL and on the final netlists. Each run must end failed,
# with the bench's own line naming that macro and the BIST_RESULT read at the pins showing macro 3 alone failing.
# It is the bench's own, beside the RTL folder that the runs read, so that a patched copy brings its own.
EXIT_STUCK_BIT = $(dir $(patsubst %/,%,$(RTL_DIR)))tb/march_stuck_bit.sv
EXIT_STUCK_MACRO := 3
EXIT_STUCK_NAME := replica B data SRAM (macro 3)

define march_fault_verdict
grep -E '^(MARCH|BENCH|model fault)' $(2) || true; \
reason=""; \
grep -q '^model fault:' $(2) || reason="$$reason, the stuck bit was not built in"; \
if grep -q '^BENCH PASS' $(2); then reason="$$reason, the bench passed"; fi; \
named=$$(grep -c '^BENCH FAIL at .*: March test failed in ' $(2)); \
grep -q '^BENCH FAIL at .*: March test failed in $(EXIT_STUCK_NAME) at word ' $(2) \
  || reason="$$reason, no BENCH FAIL line names the $(EXIT_STUCK_NAME)"; \
if [ "$$named" -ne 1 ]; then reason="$$reason, $$named macros named as failing"; fi; \
failing=$$(awk '/^MARCH macro [0-5] \(.*\): (FAIL|unknown)$$/ { print $$3 }' $(2) | sort -u | paste -sd ' '); \
if [ "$$failing" != "$(EXIT_STUCK_MACRO)" ]; then reason="$$reason, macros failing at the pins: $${failing:-none}"; fi; \
if [ -z "$$reason" ]; then \
  echo "$(1): caught, the March test failed on macro $(EXIT_STUCK_MACRO) alone, log $(2) ($$seconds s)"; \
else \
  grep -m 5 -E '$(TOOL_ERRORS)' $(2) || true; \
  echo "$(1): not caught (status $$status$$reason), log $(2) ($$seconds s)"; \
  false; \
fi
endef

exit-march-fault:
	$(call require_files,$(RTL_SOURCES) $(EXIT_MONITOR) $(EXIT_STUCK_BIT) $(EXIT_NETLIST) $(EXIT_REPLICA_NETLIST))
	@caught=0; \
	$(call exit_run,$(EXIT_DIR)/march_fault_rtl.log,\
	  $(EXIT_BENCH_RTL) $(EXIT_MONITOR) $(EXIT_STUCK_BIT) $(EXIT_BENCH_TOP) +test=march); \
	{ $(call march_fault_verdict,RTL,$(EXIT_DIR)/march_fault_rtl.log); } && caught=$$((caught + 1)); \
	$(call exit_run,$(EXIT_DIR)/march_fault_netlist.log,\
	  $(EXIT_BENCH_NETLIST) +define+STUCK_BIT_NETLIST $(EXIT_MONITOR) $(EXIT_STUCK_BIT) $(EXIT_BENCH_TOP) +test=march); \
	{ $(call march_fault_verdict,netlist,$(EXIT_DIR)/march_fault_netlist.log); } && caught=$$((caught + 1)); \
	if [ $$caught -eq 2 ]; then \
	  echo "$@: PASS, the stuck bit in macro $(EXIT_STUCK_MACRO) failed the March run on the RTL and the netlist"; \
	else \
	  echo "$@: FAIL, the stuck bit was caught in $$caught of two runs, logs $(EXIT_DIR)/march_fault_*.log"; exit 1; \
	fi

# SCRUB WITH A STUCK BIT
# The bench's scrub_stuck_bit run with the stuck bit of the March fault run built in, on the RTL and
# on the final netlists. The run checks every scrub's length and the cap bit itself, and must end with BENCH PASS.
.PHONY: exit-scrub-stuck-bit
# The bench reads its program images from the tests/cases folder beside the RTL folder that it runs. The run
# simulates three scrub intervals of 2^20 cycles, which takes the netlist about half an hour in the simulator, so that
# run alone has an hour.
EXIT_CASES = +cases=$(dir $(patsubst %/,%,$(RTL_DIR)))tests/cases/
EXIT_SCRUB_LIMIT := 3600
EXIT_SCRUB_NETLIST = $(subst timeout $(CHECK_TIME_LIMIT),timeout $(EXIT_SCRUB_LIMIT),$(EXIT_BENCH_NETLIST))
define scrub_stuck_verdict
grep -E '^(scrub|SCRUB|BENCH|model fault|FIGURE)' $(2) || true; \
reason=""; \
grep -q '^model fault:' $(2) || reason="$$reason, the stuck bit was not built in"; \
$(call bench_verdict,$(2)); \
if [ -z "$$reason" ]; then \
  echo "$(1): pass, every scrub within $(EXIT_RESYNC_LIMIT) cycles with the cap bit set, log $(2) ($$seconds s)"; \
else \
  grep -m 5 -E '$(TOOL_ERRORS)' $(2) || true; \
  echo "$(1): FAIL$$reason, log $(2) ($$seconds s)"; false; \
fi
endef

exit-scrub-stuck-bit:
	$(call require_files,$(RTL_SOURCES) $(EXIT_STUCK_BIT) $(EXIT_NETLIST) $(EXIT_REPLICA_NETLIST))
	@passed=0; \
	$(call exit_run,$(EXIT_DIR)/scrub_stuck_rtl.log,\
	  $(EXIT_BENCH_RTL) $(EXIT_STUCK_BIT) $(EXIT_BENCH_TOP) +test=scrub_stuck_bit $(EXIT_CASES)); \
	{ $(call scrub_stuck_verdict,RTL,$(EXIT_DIR)/scrub_stuck_rtl.log); } && passed=$$((passed + 1)); \
	$(call exit_run,$(EXIT_DIR)/scrub_stuck_netlist.log,\
	  $(EXIT_SCRUB_NETLIST) +define+STUCK_BIT_NETLIST $(EXIT_STUCK_BIT) $(EXIT_BENCH_TOP) +test=scrub_stuck_bit \
	  $(EXIT_CASES)); \
	{ $(call scrub_stuck_verdict,netlist,$(EXIT_DIR)/scrub_stuck_netlist.log); } && passed=$$((passed + 1)); \
	if [ $$passed -eq 2 ]; then \
	  echo "$@: PASS, scrubs with the stuck bit stayed within $(EXIT_RESYNC_LIMIT) cycles on the RTL and the netlist"; \
	else \
	  echo "$@: FAIL, $$passed of two runs passed, logs $(EXIT_DIR)/scrub_stuck_*.log"; exit 1; \
	fi

# CORRUPTION AND RESYNC
# The runs resync_a, resync_b and resync_c end by upsetting a data SRAM word and an instruction SRAM word of their
# replica that the program reads only later, then a chain flop of the same replica mid-program, and one recovery must
# repair all three. The evidence is taken from the bench's own lines: both words read back upset before the recovery, the
# chain upset reaching the bus, one recovery checked, MISMATCH of that replica alone up by one with one err pulse up
# to the end of the program, the data word on the bus after the release, and both words read back repaired.
EXIT_REPLICAS := a b c

define corruption_runs
failed=0; \
for replica in $(EXIT_REPLICAS); do \
  log=$(EXIT_DIR)/$(2)/resync_$$replica.log; \
  $(call exit_run,$$log,$(3) $(EXIT_BENCH_TOP) +test=resync_$$replica); \
  grep -E '^(corruption of|chain [0-9]+ cycle .* reached|recovery of|compared|FIGURE|BENCH)' $$log || true; \
  name=$$(echo $$replica | tr a-c A-C); \
  reason=""; \
  $(call bench_verdict,$$log); \
  figure=$$(awk '/^FIGURE resync_cycles [0-9]+$$/ { value = $$3 } END { print value }' $$log); \
  if [ -z "$$figure" ]; then reason="$$reason, no FIGURE resync_cycles"; \
  elif [ "$$figure" -gt $(EXIT_RESYNC_LIMIT) ]; then reason="$$reason, resync_cycles $$figure over $(EXIT_RESYNC_LIMIT)"; fi; \
  grep -Eq "^corruption of replica $$name: data word [0-9]+ bit [0-9]+ and instruction word [0-9]+ bit [0-9]+ read back upset in $$name alone$$" $$log \
    || reason="$$reason, no SRAM upsets of $$name read back before the recovery"; \
  grep -Eq "^chain [0-9]+ cycle [0-9]+ of replica $$name reached the bus$$" $$log \
    || reason="$$reason, no chain upset of $$name reached the bus"; \
  recoveries=$$(awk -v name=$$name '/read back upset in/ { counting = 1 } \
    counting && $$1 == "recovery" && $$4 == name ":" { count++ } END { print count + 0 }' $$log); \
  if [ "$$recoveries" -ne 1 ]; then reason="$$reason, $$recoveries recoveries of $$name checked where one is due"; fi; \
  counts=$$(awk -v name=$$name '$$1 == "corruption" && $$4 == name && $$5 == "counted:" { own = "none"; others = 0; \
    for (i = 6; i < NF; i++) if ($$i ~ /^MISMATCH_[ABC]$$/) { rise = $$(i + 3) - $$(i + 1); \
      if (substr($$i, 10) == name) own = rise; else others += rise < 0 ? -rise : rise } \
    print own, others, $$18, $$22 + 0, $$23 + 0; exit }' $$log); \
  set -- $$counts; \
  if [ $$# -ne 5 ]; then reason="$$reason, no count line"; \
  else \
    if [ "$$1" != 1 ]; then reason="$$reason, MISMATCH_$$name rose by $$1 where one is due"; fi; \
    if [ "$$2" != 0 ]; then reason="$$reason, the other replicas counted $$2"; fi; \
    if [ "$$3" != 1 ]; then reason="$$reason, $$3 err pulses where one is due"; fi; \
    if [ "$$4" -gt $(EXIT_RESYNC_LIMIT) ] || [ "$$5" -gt $(EXIT_RESYNC_LIMIT) ]; then \
      reason="$$reason, RESYNC_CYCLES $$4 and $$5 cycles at the pins, limit $(EXIT_RESYNC_LIMIT)"; fi; \
  fi; \
  grep -Eq "^corruption of replica $$name: table B data word [0-9]+ written to the bus [0-9]+ times, first at .*, [0-9]+ cycles after the release$$" $$log \
    || reason="$$reason, the upset data word not seen on the bus after the release"; \
  grep -Eq "^corruption of replica $$name: repaired, data word [0-9]+ and instruction word [0-9]+ equal in A, B and C$$" $$log \
    || reason="$$reason, the upset words not read back repaired"; \
  accesses=$$(awk '/^compared [0-9]+ bus accesses/ { value = $$2 } END { print value + 0 }' $$log); \
  if [ -z "$$reason" ]; then \
    echo "resync_$$replica: pass, one recovery repaired the chain flop and both SRAM words of $$name," \
      "resync_cycles $$figure, $$accesses bus accesses equal to the model ($$seconds s)"; \
  else \
    grep -m 5 -E '$(TOOL_ERRORS)' $$log || true; \
    echo "resync_$$replica: FAIL$$reason, log $$log ($$seconds s)"; \
    failed=1; \
  fi; \
done; \
if [ $$failed -eq 0 ]; then \
  echo "$(1): PASS, flops and memory of A, B and C each repaired by one recovery within $(EXIT_RESYNC_LIMIT) cycles, logs $(EXIT_DIR)/$(2)/"; \
else \
  echo "$(1): FAIL, logs $(EXIT_DIR)/$(2)/"; exit 1; \
fi
endef

exit-corruption-rtl:
	$(call require_files,$(RTL_SOURCES))
	@$(call corruption_runs,$@,corruption_rtl,$(EXIT_BENCH_RTL))

exit-corruption-netlist:
	$(call require_files,$(EXIT_NETLIST) $(EXIT_REPLICA_NETLIST))
	@echo "$@: chip $(EXIT_NETLIST), replica $(EXIT_REPLICA_NETLIST)"
	@$(call corruption_runs,$@,corruption_netlist,$(EXIT_BENCH_NETLIST))

# SCAN SHIFT
# check-scan-shift on the final netlists. Its testbench sets the shift clock in its source, so the half period that
# it sets on entering the shift is read from there and must be 20 ns. The netlists run without delays, so the run
# shows the shift at that period but not its timing.
EXIT_SHIFT_TB := checks/scan_shift_tb.sv

exit-scan-shift:
	$(call require_files,$(EXIT_SHIFT_TB))
	@mkdir -p $(EXIT_DIR)
	@rm -f $(EXIT_DIR)/scan_shift_check.log $(EXIT_DIR)/scan_shift/scan_shift.log
	@half=$$(awk '/ENTER SHIFT/ { shift = 1 } shift && /half_period *= *[0-9.]+ *;/ { sub(/.*= */, ""); sub(/ *;.*/, ""); \
	  print; exit }' $(EXIT_SHIFT_TB)); \
	echo "shift clock in $(EXIT_SHIFT_TB): half period $${half:-not found} ns"; \
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -s check-scan-shift NETLIST=$(EXIT_NETLIST) REPLICA_NETLIST=$(EXIT_REPLICA_NETLIST) \
	  CHECKS_DIR=$(EXIT_DIR) > $(EXIT_DIR)/scan_shift_check.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(EXIT_DIR)/scan_shift/scan_shift.log; \
	grep -E '^(replica chain lengths|CHAIN [0-5] |SRAM A_BIST_EN|check-scan-shift)' $(EXIT_DIR)/scan_shift_check.log || true; \
	reason=""; \
	if [ "$$half" != "20.0" ]; then reason="$$reason, shift half period $${half:-not found} ns where 20.0 is due"; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^check-scan-shift: PASS' $(EXIT_DIR)/scan_shift_check.log \
	   || ! grep -q '^SCAN SHIFT PASS' $$log; then reason="$$reason, check-scan-shift did not pass"; fi; \
	chains=$$(grep -cE '^CHAIN [0-5] length [0-9]+, pattern of [0-9]+ bits out unchanged: yes$$' $$log 2>/dev/null); \
	if [ "$$chains" != 6 ]; then reason="$$reason, $${chains:-0} of six chains shifted their pattern unchanged"; fi; \
	orders=$$(grep -cE '^CHAIN [0-3] replicas: A differs from B in 0 bits, C from B in 0;' $$log 2>/dev/null); \
	if [ "$$orders" != 4 ]; then reason="$$reason, $${orders:-0} of four replica chains with one bit order"; fi; \
	if [ -z "$$reason" ]; then \
	  echo "$@: PASS, six chains shift at 40 ns (25 MHz), one bit order in A, B and C, log $$log ($$seconds s)"; \
	else \
	  echo "$@: FAIL$$reason, logs $(EXIT_DIR)/scan_shift_check.log and $$log ($$seconds s)"; exit 1; \
	fi

# The default goal is put back as the include found it.
.DEFAULT_GOAL := $(EXIT_DEFAULT_GOAL)
