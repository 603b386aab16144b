.DEFAULT_GOAL := all

include tools/tools.mk
include flow/synth.mk
include flow/layout.mk
include eco/eco.mk
include model/model.mk
include scripts/checks.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
CHECK_GROUPS ?= lock,design,bench,coverage,mutants

.PHONY: all check check-function check-part-place check-early signoff signoff-part signoff-row signoff-row-eco signoff-row-drc

all: layout eco-row

# CONTINUOUS INTEGRATION
# Function of both levels, the partition flow through global placement
# with its floorplan check and equivalence, and the early constraint check
# of every level and of the revision.
check: check-function check-part-place equiv-part-scan check-early

check-function:
	$(SIGNOFF) run signoff/opn_part.toml --only $(CHECK_GROUPS) --out $(SIGNOFF_OUT)/opn_part.function
	$(SIGNOFF) run signoff/opn_row.toml --only $(CHECK_GROUPS) --out $(SIGNOFF_OUT)/opn_row.function

check-part-place: opn_part_place opn_part_check

check-early: opn_part_place synth-row
	$(SIGNOFF) run signoff/opn_part.toml --early $(PART_DIR)/3_place.def --out $(SIGNOFF_OUT)/opn_part.early
	$(SIGNOFF) run signoff/opn_row.toml --early $(ROW_SYNTH)/opn_row.v --out $(SIGNOFF_OUT)/opn_row.early
	$(SIGNOFF) run signoff/opn_row_eco.toml --early $(ROW_SYNTH)/opn_row.v --out $(SIGNOFF_OUT)/opn_row_eco.early

# SIGN-OFF
# Every level of both revisions from a clean checkout to GDS, then the whole
# sign-off run of each configuration, one at a time, and the own checks.
signoff: signoff-part signoff-row signoff-row-eco signoff-row-drc own-checks own-checks-eco own-checks-bad \
  report-revision-budgets equiv-row-eco pin-orders

# Each run adds its figures to runs/signoff.csv. The levels run one after
# the other; with make -k the row and the own checks still run after a
# level that fails.
SIGNOFF_RECORD ?= --record

signoff-part: layout
	$(SIGNOFF) run signoff/opn_part.toml --out $(SIGNOFF_OUT)/opn_part $(SIGNOFF_RECORD)

signoff-row: layout
	$(SIGNOFF) run signoff/opn_row.toml --out $(SIGNOFF_OUT)/opn_row $(SIGNOFF_RECORD)

signoff-row-eco: layout eco-row
	$(SIGNOFF) run signoff/opn_row_eco.toml --out $(SIGNOFF_OUT)/opn_row_eco $(SIGNOFF_RECORD)

# The row's DRC samples windows of the die, so two more draws are run.
ROW_DRC_SEEDS ?= 2 3
signoff-row-drc: layout
	for seed in $(ROW_DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/opn_row.toml --only drc --seed $$seed --out $(SIGNOFF_OUT)/opn_row.drc_$$seed || exit 1; \
	done
