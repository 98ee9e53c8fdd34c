# FORMAL PROOFS OF THE SCRUB
# Each proof runs on a copy of the patched RTL that eco-source writes, in a folder of its own under $(FORMAL_DIR),
# and prints one verdict line. A target passes only on a complete proof.
FORMAL_DIR := $(BUILD)/formal
FORMAL_PROOFS := scrub_timer scrub_sequence scrub_monitor

.PHONY: eco-proofs eco-proof-scrub-timer eco-proof-sequencer eco-proof-monitor eco-proofs-fault \
        eco-proof-scrub-timer-fault eco-proof-sequencer-fault eco-proof-monitor-fault

eco-proof-scrub-timer: $(ECO_DIR)/source.done
	@sh eco/formal/run_proof.sh scrub_timer $(ECO_SOURCE)/rtl $(FORMAL_DIR)/scrub_timer

eco-proof-sequencer: $(ECO_DIR)/source.done
	@sh eco/formal/run_proof.sh scrub_sequence $(ECO_SOURCE)/rtl $(FORMAL_DIR)/scrub_sequence

eco-proof-monitor: $(ECO_DIR)/source.done
	@sh eco/formal/run_proof.sh scrub_monitor $(ECO_SOURCE)/rtl $(FORMAL_DIR)/scrub_monitor

# Every proof runs even when one before it fails, so that the summary names all failures
eco-proofs: $(ECO_DIR)/source.done
	@failed=""; \
	for proof in $(FORMAL_PROOFS); do \
	  sh eco/formal/run_proof.sh $$proof $(ECO_SOURCE)/rtl $(FORMAL_DIR)/$$proof || failed="$$failed $$proof"; \
	done; \
	if [ -z "$$failed" ]; then echo "eco-proofs: PASS"; else echo "eco-proofs: FAIL in$$failed"; exit 1; fi

# MUTANTS
# Each line of faults.txt edits one operator or constant of a copy of the RTL with sed. The target passes only when
# the proof named on the line fails on every mutant.
eco-proofs-fault: $(ECO_DIR)/source.done
	@sh eco/formal/run_faults.sh $(ECO_SOURCE)/rtl $(FORMAL_DIR)/faults

eco-proof-scrub-timer-fault: $(ECO_DIR)/source.done
	@sh eco/formal/run_faults.sh $(ECO_SOURCE)/rtl $(FORMAL_DIR)/faults scrub_timer

eco-proof-sequencer-fault: $(ECO_DIR)/source.done
	@sh eco/formal/run_faults.sh $(ECO_SOURCE)/rtl $(FORMAL_DIR)/faults scrub_sequence

eco-proof-monitor-fault: $(ECO_DIR)/source.done
	@sh eco/formal/run_faults.sh $(ECO_SOURCE)/rtl $(FORMAL_DIR)/faults scrub_monitor
