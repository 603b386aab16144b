# METAL REVISION
# The register core's metal-only change on the second floorplan's row. The
# released rtl/ and tb/ stay as they are; the change stands as patches in
# eco/metal/, which are applied to a copy in build/ in a fixed order.

METAL_DIR = $(BUILD)/opn_row_metal
METAL_SRC = $(METAL_DIR)/src
METAL_SYNTH = $(METAL_DIR)/synth

METAL_FIRST_PATCHES := eco/metal/rtl.patch eco/metal/tb.patch
METAL_PATCHES = $(strip $(wildcard $(METAL_FIRST_PATCHES)) $(sort $(filter-out $(METAL_FIRST_PATCHES),$(wildcard eco/metal/*.patch))))
METAL_COPIED = $(wildcard rtl/*.sv rtl/*/*.sv tb/*)
METAL_ROW_RTL = $(addprefix $(METAL_SRC)/,$(ROW_RTL))

.PHONY: metal-sources synth-row-metal metal-patch-list

metal-sources: $(METAL_SRC)/.patched

synth-row-metal: $(METAL_SYNTH)/opn_row.v

# PATCHED COPY
# The list of patches is rewritten only when it changes, so a patch that is
# added or removed redoes the copy as a changed one does.
$(METAL_DIR)/patches.txt: metal-patch-list
	@mkdir -p $(@D)
	@echo '$(METAL_PATCHES)' | cmp -s - $@ || echo '$(METAL_PATCHES)' > $@

# A patch must apply with no fuzz. On a failure the half-patched copy is
# left in src.new with its rejects, and src is removed so nothing reads a
# stale copy.
$(METAL_SRC)/.patched: $(METAL_DIR)/patches.txt $(METAL_PATCHES) $(METAL_COPIED)
	rm -rf $(METAL_SRC) $(METAL_SRC).new
	mkdir -p $(METAL_SRC).new
	cp -R rtl tb $(METAL_SRC).new/
	for file in $(METAL_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC).new < $$file \
	    || { echo "$$file does not apply to the released sources" >&2; exit 1; }; \
	done
	touch $(METAL_SRC).new/.patched
	mv $(METAL_SRC).new $(METAL_SRC)

# SYNTHESIS
# The patched row is synthesized exactly as the base row is.
$(METAL_SYNTH)/opn_row.v: $(METAL_SRC)/.patched $(ROW_SYNTH_SDC) $(SYNTH_DEPS)
	$(call synthesize_row,$(METAL_ROW_RTL),$(METAL_SYNTH))

# METAL CHANGE
# A scripted stage on the second floorplan's routed row. The plan finds by
# function the nets that the change taps and picks the nearest free spare
# cells; the stage rewires them and routes the changed nets on M2 to M5.
# Tied-high inputs take the spare groups' existing tie-high nets, and a
# tapped port is read behind its port buffer, so no cell is added,
# removed, moved or resized.
METAL_BASE ?= $(ECO_DIR)/final
METAL_PLAN = $(METAL_DIR)/metal_plan.tcl
METAL_VIEWS = $(METAL_DIR)/views
METAL_VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(METAL_VIEWS)/opn_row_$(corner).lib) $(METAL_VIEWS)/opn_row.gds
METAL_PLAN_SCRIPTS = eco/metal/plan.py eco/metal/netlist_logic.py

$(METAL_PLAN): $(METAL_BASE)/opn_row.def $(METAL_BASE)/opn_row.v $(METAL_PLAN_SCRIPTS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) eco/metal/plan.py --netlist $(METAL_BASE)/opn_row.v --def $(METAL_BASE)/opn_row.def \
	  --platform $(PLATFORM_DIR) --out $@ > $(METAL_DIR)/plan.log 2>&1 || { tail -20 $(METAL_DIR)/plan.log; exit 1; }

# One session on the metal revision's database: $(1) script, $(2) corners,
# $(3) extra settings, $(4) starting database, $(5) log name.
define metal_session
	@mkdir -p $(METAL_DIR)/logs $(METAL_DIR)/reports
	DESIGN_NAME=opn_row FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(METAL_DIR) REPORTS_DIR=$(METAL_DIR)/reports VIEWS_DIR=$(METAL_VIEWS) \
	NUM_CORES=$(LAYOUT_THREADS) VT_LIST="$(LAYOUT_VT)" LAYOUT_CORNERS="$(2)" $(3) \
	START_DB="$(4)" NETLIST= SDC_FILE="$(ECO_SDC)" METAL_PLAN="$(METAL_PLAN)" \
	EXTRA_LEFS="$(ECO_BLOCKS)" EXTRA_LIBS="$(ECO_BLOCK_LIBS)" \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CONSTRAINT_GATE=$(CONSTRAINT_GATE) LAYOUT_HOOKS="$(PNR_HOOKS)" \
	$(PNR) $(PNR_FLAGS) $(1) > $(METAL_DIR)/logs/$(5).log 2>&1 \
	  || { tail -20 $(METAL_DIR)/logs/$(5).log; exit 1; }
endef

$(METAL_DIR)/final/opn_row.def: $(METAL_PLAN) $(METAL_BASE)/opn_row.odb $(CURDIR)/eco/metal/metal.tcl $(ECO_PART_FILES) \
  $(ECO_SDC) $(ROW_SDC) $(FLOW_COMMON) $(FLOW_DIR)/opn_row/setup.tcl
	$(call metal_session,$(CURDIR)/eco/metal/metal.tcl,ss ff,,$(METAL_BASE)/opn_row.odb,metal)

$(METAL_DIR)/final/opn_row.odb $(METAL_DIR)/final/opn_row.v $(METAL_DIR)/final/opn_row.spef: $(METAL_DIR)/final/opn_row.def ;

# GDS
$(METAL_DIR)/final/opn_row.gds: $(METAL_DIR)/final/opn_row.def $(ECO_PART_VIEWS)/opn_part.gds $(FLOW_DIR)/common/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $< --top opn_row \
	  --lyt $(LAYOUT_LYT) --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(ECO_BLOCKS) \
	  --gds $(LAYOUT_CELL_GDS) $(ECO_PART_VIEWS)/opn_part.gds --black-box $(LAYOUT_BLACK_BOXES) \
	  --out $@ > $(METAL_DIR)/logs/gds.log 2>&1 || { tail -20 $(METAL_DIR)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
$(METAL_VIEWS)/opn_row_%.lib: $(METAL_DIR)/final/opn_row.def $(FLOW_DIR)/common/views.tcl
	$(call metal_session,$(FLOW_DIR)/common/views.tcl,$*,SDC_FOR_VIEWS=1,$(METAL_DIR)/final/opn_row.odb,views_$*)

$(METAL_VIEWS)/opn_row_func.sdc $(METAL_VIEWS)/opn_row_shift.sdc: $(METAL_VIEWS)/opn_row_%.sdc: $(METAL_DIR)/final/opn_row.def \
  $(ECO_SDC) $(FLOW_DIR)/common/sdc_view.tcl
	$(call metal_session,$(FLOW_DIR)/common/sdc_view.tcl,ss,SIGNOFF_MODE=$*,$(METAL_DIR)/final/opn_row.odb,sdc_$*)

$(METAL_VIEWS)/opn_row.gds: $(METAL_DIR)/final/opn_row.gds
	cp $< $@

$(METAL_VIEWS)/opn_row.lef $(METAL_VIEWS)/opn_row.v $(METAL_VIEWS)/opn_row.sdc: $(METAL_VIEWS)/opn_row_ss.lib ;

# CHANGED MASKS
# Routing layers whose shapes differ from the second floorplan's revision;
# those from V5 up must not.
METAL_FROZEN_LAYERS = V0 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

$(METAL_DIR)/reports/masks.txt: $(METAL_DIR)/final/opn_row.def eco/metal/masks.py
	$(PYTHON_EXE) eco/metal/masks.py --before $(METAL_BASE)/opn_row.def --after $< --frozen $(METAL_FROZEN_LAYERS) > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# PICTURE
# The west region with the spare cells, those that the change uses, and the
# wires of its nets.
$(METAL_DIR)/final/opn_row_west.png: $(METAL_DIR)/final/opn_row.def eco/metal/picture.py
	$(PYTHON_EXE) eco/metal/picture.py --def $< --plan $(METAL_PLAN) --lef $(LAYOUT_CELL_LEFS) \
	  --area 0 0 45 99.36 --width 500 --out $@ > $(METAL_DIR)/logs/image_west.log 2>&1 \
	  || { cat $(METAL_DIR)/logs/image_west.log; exit 1; }

# EQUIVALENCE
# The metal revision's routed netlist against the patched RTL, with the
# partitions as black boxes.
.PHONY: metal-row metal-row-views equiv-row-metal equiv-row-metal-bad metal-row-image
metal-row: $(METAL_DIR)/final/opn_row.gds metal-row-views $(METAL_DIR)/reports/masks.txt

metal-row-views: $(METAL_VIEW_FILES) $(METAL_VIEWS)/opn_row_func.sdc $(METAL_VIEWS)/opn_row_shift.sdc

equiv-row-metal: $(METAL_DIR)/final/opn_row.v $(METAL_SRC)/.patched $(METAL_SYNTH)/opn_row.v $(EQUIV_ROW_DEPS)
	$(call prove_row_equal,opn_row,$(METAL_ROW_RTL),$<,$(METAL_SYNTH)/stages,$(METAL_DIR)/equiv,$(ROW_SCAN_OUTPUTS))

metal-row-image: $(METAL_DIR)/final/opn_row_west.png

# The same proof on the second floorplan's netlist, which lacks the change,
# must fail.
equiv-row-metal-bad: $(METAL_BASE)/opn_row.v $(METAL_SRC)/.patched $(METAL_SYNTH)/opn_row.v $(EQUIV_ROW_DEPS)
	@if $(call prove_row_equal,opn_row,$(METAL_ROW_RTL),$<,$(METAL_SYNTH)/stages,$(METAL_DIR)/equiv_bad,$(ROW_SCAN_OUTPUTS)) \
	  > $(METAL_DIR)/equiv_bad.log 2>&1; then \
	  echo "FAIL equiv-row-metal-bad: the netlist without the change was proved equal to the patched RTL"; exit 1; \
	else \
	  grep -h "Verdict" $(METAL_DIR)/equiv_bad/equiv.log | tail -1; echo "PASS equiv-row-metal-bad: the proof failed as it must"; \
	fi
