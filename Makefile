.DEFAULT_GOAL := all

include tools/tools.mk
include flow/synth.mk
include flow/layout.mk
include model/model.mk
include scripts/checks.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
CHECK_GROUPS ?= lock,design,bench,coverage,mutants

.PHONY: all check check-function check-part-place check-early signoff signoff-part signoff-row

all: layout

# CONTINUOUS INTEGRATION
# Function of both levels, the partition flow through global placement
# with its floorplan check and equivalence, and the early constraint check
# of every level.
check: check-function check-part-place equiv-part-scan check-early

check-function:
	$(SIGNOFF) run signoff/opn_part.toml --only $(CHECK_GROUPS) --out $(SIGNOFF_OUT)/opn_part.function
	$(SIGNOFF) run signoff/opn_row.toml --only $(CHECK_GROUPS) --out $(SIGNOFF_OUT)/opn_row.function

check-part-place: opn_part_place opn_part_check

check-early: opn_part_place synth-row
	$(SIGNOFF) run signoff/opn_part.toml --early $(PART_DIR)/3_place.def --out $(SIGNOFF_OUT)/opn_part.early
	$(SIGNOFF) run signoff/opn_row.toml --early $(ROW_SYNTH)/opn_row.v --out $(SIGNOFF_OUT)/opn_row.early

# SIGN-OFF
# Every level from a clean checkout to GDS, then the whole sign-off run of
# the partition and of the row, one at a time.
signoff: signoff-part signoff-row own-checks own-checks-bad report-revision-budgets

# Each run adds its figures to runs/signoff.csv. The levels run one after
# the other; with make -k the row and the own checks still run after a
# level that fails.
SIGNOFF_RECORD ?= --record

signoff-part: layout
	$(SIGNOFF) run signoff/opn_part.toml --out $(SIGNOFF_OUT)/opn_part $(SIGNOFF_RECORD)

signoff-row: layout
	$(SIGNOFF) run signoff/opn_row.toml --out $(SIGNOFF_OUT)/opn_row $(SIGNOFF_RECORD)
