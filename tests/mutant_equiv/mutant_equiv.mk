# Survivors of the mutant check that a proof answers: each mutated module against the original
.PHONY: mutant-equiv mutant-equiv-open

mutant-equiv:
	python3 tests/mutant_equiv/run.py --out build/mutant-equiv

# Bounded searches that show how the module alone tells each open survivor apart
mutant-equiv-open:
	python3 tests/mutant_equiv/run.py --out build/mutant-equiv rate_switch_mode sram_rd_pending \
	  mixer_partial_valid_reset scale_partial_valid_reset reset_sync_synced
