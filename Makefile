.DEFAULT_GOAL := all

include tools/tools.mk
include flow/synth.mk
include flow/layout.mk
include eco/eco.mk
include eco/metal.mk
include model/model.mk
include scripts/checks.mk
include scripts/drc_draws.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
CHECK_GROUPS ?= lock,design,bench,coverage,mutants
CHECK_CORES ?= 4

.PHONY: all check check-function check-part-place check-early signoff signoff-part signoff-row signoff-row-eco signoff-row-metal \
  signoff-own-checks \
  check-function-part check-function-row check-function-metal check-early-part check-early-row check-early-eco check-early-metal

all: layout eco-row metal-row

# CONTINUOUS INTEGRATION
# Function of both levels and of the metal revision's patched copy, the
# partition flow through global placement with its floorplan check and
# equivalence, and the early constraint check of every level and revision.
# The parts are independent, so CI runs them side by side (make -j) with
# each sign-off run held to CHECK_CORES cores.
check: check-function check-part-place equiv-part-scan check-early

check-function: check-function-part check-function-row check-function-metal

check-function-part:
	$(SIGNOFF) run signoff/opn_part.toml -j $(CHECK_CORES) --only $(CHECK_GROUPS) --out $(SIGNOFF_OUT)/opn_part.function

check-function-row:
	$(SIGNOFF) run signoff/opn_row.toml -j $(CHECK_CORES) --only $(CHECK_GROUPS) --out $(SIGNOFF_OUT)/opn_row.function

check-function-metal: metal-sources
	$(SIGNOFF) run signoff/opn_row_metal.toml -j $(CHECK_CORES) --only $(CHECK_GROUPS) --out $(SIGNOFF_OUT)/opn_row_metal.function

check-part-place: opn_part_place opn_part_check

check-early: check-early-part check-early-row check-early-eco check-early-metal

check-early-part: opn_part_place
	$(SIGNOFF) run signoff/opn_part.toml -j $(CHECK_CORES) --early $(PART_DIR)/3_place.def --out $(SIGNOFF_OUT)/opn_part.early

check-early-row: synth-row
	$(SIGNOFF) run signoff/opn_row.toml -j $(CHECK_CORES) --early $(ROW_SYNTH)/opn_row.v --out $(SIGNOFF_OUT)/opn_row.early

check-early-eco: synth-row
	$(SIGNOFF) run signoff/opn_row_eco.toml -j $(CHECK_CORES) --early $(ROW_SYNTH)/opn_row.v --out $(SIGNOFF_OUT)/opn_row_eco.early

check-early-metal: synth-row-metal
	$(SIGNOFF) run signoff/opn_row_metal.toml -j $(CHECK_CORES) --early $(METAL_SYNTH)/opn_row.v --out $(SIGNOFF_OUT)/opn_row_metal.early

# SIGN-OFF
# Every level and revision from a clean checkout to GDS, the whole sign-off
# run of each configuration, and the own checks. Run it as make -j 3
# signoff: the layouts, own checks and proofs then go on beside the sign-off
# runs, which take one lock, so that only one of them holds its memory at a
# time. Each run adds its figures to runs/signoff.csv; with make -k the
# rest still runs after a level that fails.
signoff: signoff-part signoff-row signoff-row-eco signoff-row-metal signoff-own-checks equiv-row-eco equiv-row-metal \
  equiv-row-metal-bad

# The own checks read what the layouts left in build/ and build nothing,
# so they wait here for every layout and revision.
signoff-own-checks: layout eco-row metal-row
	$(MAKE) --no-print-directory own-checks own-checks-eco own-checks-metal own-checks-bad report-revision-budgets pin-orders

SIGNOFF_RECORD ?= --record
SIGNOFF_CORES ?= 8
SIGNOFF_LOCK = $(SIGNOFF_OUT)/.lock
signoff_run = @mkdir -p $(SIGNOFF_OUT) && flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) \
  --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_RECORD)

signoff-part: opn_part_gds opn_part_views
	$(call signoff_run,opn_part)

signoff-row: layout
	$(call signoff_run,opn_row)

signoff-row-eco: layout eco-row
	$(call signoff_run,opn_row_eco)

signoff-row-metal: layout metal-row synth-row-metal
	$(call signoff_run,opn_row_metal)
