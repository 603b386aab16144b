# DRC DRAWS
# The sign-off DRC checks a draw of 10 um windows weighted toward dense
# wiring, and --seed draws others. Each further draw has a folder of its
# own, and a seed whose folder holds a report is not run again. The count
# then fails unless the draws together have checked every window of the
# partition, and every window of the row's west region, channels and east
# region, which hold the geometry that only the row has. A partition draw
# takes about 5 minutes and a row draw 20 to 45. Remove the draws after a
# new layout, because the count fails on a draw of another one.
DRC_OUT ?= $(SIGNOFF_OUT)

# On the draws of release 1.0 the count estimated at least 29 more at the
# partition after four, and 20 more at the row after three (23 for its
# sparsest channel). Windows with little wiring are drawn least, so the
# estimate is low for them.
DRC_PART_SEEDS ?= $(shell seq 2 33)
DRC_ROW_SEEDS ?= $(shell seq 2 27)

.PHONY: drc-draws drc-draws-part drc-draws-row drc-draws-bad
drc-draws: drc-draws-part drc-draws-row

# Draws of one configuration: its name and its seeds.
define drc_draws
	@for seed in $(2); do \
	  test -f $(DRC_OUT)/$(1).drc_$$seed/report.json && continue; \
	  echo "$(SIGNOFF) run signoff/$(1).toml --only drc --seed $$seed --out $(DRC_OUT)/$(1).drc_$$seed"; \
	  $(SIGNOFF) run signoff/$(1).toml --only drc --seed $$seed --out $(DRC_OUT)/$(1).drc_$$seed || exit 1; \
	done
	$(CHECK_PYTHON) scripts/drc_windows.py --complete --part-lef $(CHECK_PART_LEF) $(SIGNOFF_OUT)/$(1) \
	  $(foreach seed,$(2),$(DRC_OUT)/$(1).drc_$(seed))
endef

drc-draws-part:
	$(call drc_draws,opn_part,$(DRC_PART_SEEDS))

drc-draws-row:
	$(call drc_draws,opn_row,$(DRC_ROW_SEEDS))

# BAD INPUTS
# The partition's sign-off run with one window's report taken away, the
# same run's report naming another GDS, a folder with no report, and the
# sign-off run's draw alone held to every window.
DRC_BAD = $(BAD_DIR)/drc
DRC_RUN = $(abspath $(SIGNOFF_OUT)/opn_part)

drc-draws-bad:
	@rm -rf $(DRC_BAD) && mkdir -p $(DRC_BAD)/report/drc $(DRC_BAD)/layout/drc $(DRC_BAD)/empty
	ln -s $(DRC_RUN)/report.json $(DRC_RUN)/layout $(DRC_BAD)/report
	ln -s $(DRC_RUN)/drc/window* $(DRC_BAD)/report/drc
	rm $(DRC_BAD)/report/drc/window0.lyrdb
	$(call expect_failure,$(CHECK_PYTHON) scripts/drc_windows.py $(DRC_BAD)/report,drc/report)
	ln -s $(DRC_RUN)/layout $(DRC_BAD)/layout
	ln -s $(DRC_RUN)/drc/window* $(DRC_BAD)/layout/drc
	perl -pe 's/("[^"]*\.gds": ")[0-9a-f]+/$${1}other/' $(DRC_RUN)/report.json > $(DRC_BAD)/layout/report.json
	$(call expect_failure,$(CHECK_PYTHON) scripts/drc_windows.py $(SIGNOFF_OUT)/opn_part $(DRC_BAD)/layout,drc/layout)
	$(call expect_failure,$(CHECK_PYTHON) scripts/drc_windows.py $(SIGNOFF_OUT)/opn_part $(DRC_BAD)/empty,drc/empty)
	$(call expect_failure,$(CHECK_PYTHON) scripts/drc_windows.py --complete $(SIGNOFF_OUT)/opn_part,drc/coverage)
