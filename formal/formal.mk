# FORMAL PROOFS OF THE SCRUB
# Each proof runs on a copy of rtl/ in a folder of its own under $(FORMAL_DIR), and prints one verdict line. A target
# passes only on a complete proof.
FORMAL_DIR := $(BUILD)/formal
FORMAL_PROOFS := scrub_timer scrub_sequence scrub_monitor

.PHONY: scrub-proofs scrub-proof-timer scrub-proof-sequencer scrub-proof-monitor scrub-proofs-fault \
        scrub-proof-timer-fault scrub-proof-sequencer-fault scrub-proof-monitor-fault

scrub-proof-timer:
	@sh formal/run_proof.sh scrub_timer rtl $(FORMAL_DIR)/scrub_timer

scrub-proof-sequencer:
	@sh formal/run_proof.sh scrub_sequence rtl $(FORMAL_DIR)/scrub_sequence

scrub-proof-monitor:
	@sh formal/run_proof.sh scrub_monitor rtl $(FORMAL_DIR)/scrub_monitor

# Every proof runs even when one before it fails, so that the summary names all failures
scrub-proofs:
	@failed=""; \
	for proof in $(FORMAL_PROOFS); do \
	  sh formal/run_proof.sh $$proof rtl $(FORMAL_DIR)/$$proof || failed="$$failed $$proof"; \
	done; \
	if [ -z "$$failed" ]; then echo "scrub-proofs: PASS"; else echo "scrub-proofs: FAIL in$$failed"; exit 1; fi

# MUTANTS
# Each line of faults.txt edits one operator or constant of a copy of the RTL with sed. The target passes only when
# the proof named on the line fails on every mutant.
scrub-proofs-fault:
	@sh formal/run_faults.sh rtl $(FORMAL_DIR)/faults

scrub-proof-timer-fault:
	@sh formal/run_faults.sh rtl $(FORMAL_DIR)/faults scrub_timer

scrub-proof-sequencer-fault:
	@sh formal/run_faults.sh rtl $(FORMAL_DIR)/faults scrub_sequence

scrub-proof-monitor-fault:
	@sh formal/run_faults.sh rtl $(FORMAL_DIR)/faults scrub_monitor

# CLOCK GATE OF THE BIST CONTROLLER
# The gated controller beside a copy whose gate is held open, both driven by the sequencer. The mutants of the proof
# are the bist_gate lines of faults.txt, which scrub-proofs-fault runs with the rest.
ALL_PROOFS := $(FORMAL_PROOFS) bist_gate

.PHONY: bist-gate-proof bist-gate-proof-fault proofs

bist-gate-proof:
	@sh formal/run_proof.sh bist_gate rtl $(FORMAL_DIR)/bist_gate

bist-gate-proof-fault:
	@sh formal/run_faults.sh rtl $(FORMAL_DIR)/faults bist_gate

# The scrub's proofs and the gate proof, each run even when one before it fails
proofs:
	@failed=""; \
	for proof in $(ALL_PROOFS); do \
	  sh formal/run_proof.sh $$proof rtl $(FORMAL_DIR)/$$proof || failed="$$failed $$proof"; \
	done; \
	if [ -z "$$failed" ]; then echo "proofs: PASS"; else echo "proofs: FAIL in$$failed"; exit 1; fi
