# Alrescha-HDR sign-off of every ECO round that is not a level's last

# Rounds 1 and 2 at alrescha_eco115 and rounds 4 to 12 at alrescha_eco120, each with its level's limits, SDC, frozen
# table and checks, as a variant of the level's name (signoff/alrescha_eco115.toml and alrescha_eco120.toml take the
# round as a variable). ROUND_JOBS runs go side by side at ROUND_THREADS cores each. The level's last round is the
# level's own run, which make signoff has made before; the round tables take it from there. The target fails when a
# round is not proved equivalent to the synthesized netlist or its run did not complete; setup at the level's clock
# is expected to miss before the last round and is recorded in the tables.
ROUND_SIGNOFF_DIR := build/signoff/rounds
ROUND_JOBS ?= 3
ROUND_THREADS ?= 5
ECO115_EARLY_ROUNDS := round1 round2
ECO120_EARLY_ROUNDS := round4 round5 round6 round7 round8 round9 round10 round11 round12

.PHONY: signoff-rounds round-tables
signoff-rounds: eco eco120
	status=0; \
	ROUND_JOBS=$(ROUND_JOBS) ROUND_THREADS=$(ROUND_THREADS) RECORD=$(RECORD) scripts/signoff_rounds.sh $(ROUND_SIGNOFF_DIR) \
	    $(addprefix alrescha_eco115:,$(ECO115_EARLY_ROUNDS)) $(addprefix alrescha_eco120:,$(ECO120_EARLY_ROUNDS)) || status=1; \
	$(SUBMAKE) --no-print-directory round-tables || status=1; \
	exit $$status

# The round tables from the reports, without running anything
round-tables:
	status=0; \
	scripts/judge_rounds.py --table $(ROUND_SIGNOFF_DIR)/eco115.tsv \
	    $(foreach r,$(ECO115_EARLY_ROUNDS),$(r)=$(ROUND_SIGNOFF_DIR)/alrescha_eco115-$(r)) \
	    --last $(ECO_LAST)=$(ECO_SIGNOFF_OUT) || status=1; \
	scripts/judge_rounds.py --table $(ROUND_SIGNOFF_DIR)/eco120.tsv \
	    $(foreach r,$(ECO120_EARLY_ROUNDS),$(r)=$(ROUND_SIGNOFF_DIR)/alrescha_eco120-$(r)) \
	    --last $(ECO120_LAST)=$(ECO120_SIGNOFF_OUT) || status=1; \
	exit $$status
