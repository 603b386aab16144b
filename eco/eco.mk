# ECO REVISION
# The second floorplan's row, as a script on the routed base. ECO_BASE is
# the folder of the base's opn_row.odb and opn_row.def, and ECO_PART_VIEWS
# that of the partition views it was routed on; both may name a snapshot.
# The router's options for the revision and the equivalence recipe come
# from tools/.

-include tools/eco.mk

ECO_BASE ?= $(ROW_DIR)/final
ECO_PART_VIEWS ?= $(PART_VIEWS)
ECO_SDC ?= eco/opn_row.sdc
ECO_DIR = $(LAYOUT_BUILD)/opn_row_eco
ECO_VIEWS = $(ECO_DIR)/views
ECO_BLOCKS = $(SRAM_LEF) $(ECO_PART_VIEWS)/opn_part.lef
ECO_BLOCK_LIBS = $(SRAM_LIB) $(ECO_PART_VIEWS)/opn_part_%CORNER%.lib
ECO_PART_FILES = $(foreach corner,$(VIEW_CORNERS),$(ECO_PART_VIEWS)/opn_part_$(corner).lib) $(ECO_PART_VIEWS)/opn_part.gds
ECO_VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/opn_row_$(corner).lib) $(ECO_VIEWS)/opn_row.gds

# One session on the revision's database: $(1) script, $(2) corners,
# $(3) extra settings, $(4) starting database, $(5) log name.
define eco_session
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	DESIGN_NAME=opn_row FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports VIEWS_DIR=$(ECO_VIEWS) \
	NUM_CORES=$(LAYOUT_THREADS) VT_LIST="$(LAYOUT_VT)" LAYOUT_CORNERS="$(2)" $(3) \
	START_DB="$(4)" NETLIST= SDC_FILE="$(ECO_SDC)" \
	EXTRA_LEFS="$(ECO_BLOCKS)" EXTRA_LIBS="$(ECO_BLOCK_LIBS)" \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CONSTRAINT_GATE=$(CONSTRAINT_GATE) \
	LAYOUT_HOOKS="$(PNR_HOOKS)" ECO_HOOKS="$(PNR_ECO_HOOKS)" \
	$(PNR) $(PNR_FLAGS) $(1) > $(ECO_DIR)/logs/$(5).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/$(5).log; exit 1; }
endef

# ROUTED REVISION
# Hold is repaired at the fast corner too, as in the base's routing stage.
$(ECO_DIR)/final/opn_row.def: $(ECO_BASE)/opn_row.def $(ECO_PART_FILES) $(ECO_SDC) $(ROW_SDC) $(CURDIR)/eco/opn_row/eco.tcl \
  $(FLOW_COMMON) $(FLOW_DIR)/opn_row/setup.tcl $(PNR_ECO_HOOKS)
	$(call eco_session,$(CURDIR)/eco/opn_row/eco.tcl,ss ff,,$(ECO_BASE)/opn_row.odb,eco)

$(ECO_DIR)/final/opn_row.odb $(ECO_DIR)/final/opn_row.v $(ECO_DIR)/final/opn_row.spef: $(ECO_DIR)/final/opn_row.def ;

# GDS
# Streamed as the base's, with the partition's GDS of the same views.
$(ECO_DIR)/final/opn_row.gds: $(ECO_DIR)/final/opn_row.def $(ECO_PART_VIEWS)/opn_part.gds $(FLOW_DIR)/common/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $< --top opn_row \
	  --lyt $(LAYOUT_LYT) --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(ECO_BLOCKS) \
	  --gds $(LAYOUT_CELL_GDS) $(ECO_PART_VIEWS)/opn_part.gds --black-box $(LAYOUT_BLACK_BOXES) \
	  --out $@ > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# Each corner in a session of its own, from the revision's SDC without its
# driving cells.
$(ECO_VIEWS)/opn_row_%.lib: $(ECO_DIR)/final/opn_row.def $(FLOW_DIR)/common/views.tcl
	$(call eco_session,$(FLOW_DIR)/common/views.tcl,$*,SDC_FOR_VIEWS=1,$(ECO_DIR)/final/opn_row.odb,views_$*)

$(ECO_VIEWS)/opn_row_func.sdc $(ECO_VIEWS)/opn_row_shift.sdc: $(ECO_VIEWS)/opn_row_%.sdc: $(ECO_DIR)/final/opn_row.def $(ECO_SDC) \
  $(FLOW_DIR)/common/sdc_view.tcl
	$(call eco_session,$(FLOW_DIR)/common/sdc_view.tcl,ss,SIGNOFF_MODE=$*,$(ECO_DIR)/final/opn_row.odb,sdc_$*)

$(ECO_VIEWS)/opn_row.gds: $(ECO_DIR)/final/opn_row.gds
	cp $< $@

$(ECO_VIEWS)/opn_row.lef $(ECO_VIEWS)/opn_row.v $(ECO_VIEWS)/opn_row.sdc: $(ECO_VIEWS)/opn_row_ss.lib ;

# EQUIVALENCE
# The revision's routed netlist against the frozen RTL, with the partitions
# as black boxes; scan is compared in functional mode.
ROW_SCAN_OUTPUTS := scan_out

.PHONY: eco-row eco-row-views equiv-row-eco
eco-row: $(ECO_DIR)/final/opn_row.gds eco-row-views

eco-row-views: $(ECO_VIEW_FILES) $(ECO_VIEWS)/opn_row_func.sdc $(ECO_VIEWS)/opn_row_shift.sdc

equiv-row-eco: $(ECO_DIR)/final/opn_row.v $(EQUIV_ROW_DEPS)
	$(call prove_row_equal,opn_row,$(ROW_RTL),$<,$(ROW_SYNTH)/stages,$(ECO_DIR)/equiv,$(ROW_SCAN_OUTPUTS))

# PICTURES
# The whole revision, and its west end with the moved pins.
$(ECO_DIR)/final/opn_row.png: $(ECO_DIR)/final/opn_row.def
	LEFS="$(PICTURE_LEFS) $(ECO_PART_VIEWS)/opn_part.lef" IMAGE_WIDTH=1200 DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(FLOW_DIR)/common/image.tcl > $(ECO_DIR)/logs/image.log 2>&1

$(ECO_DIR)/final/opn_row_west.png: $(ECO_DIR)/final/opn_row.def
	LEFS="$(PICTURE_LEFS) $(ECO_PART_VIEWS)/opn_part.lef" IMAGE_WIDTH=800 IMAGE_AREA="0 0 100 99.36" DEF=$< IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_DIR)/common/image.tcl > $(ECO_DIR)/logs/image_west.log 2>&1

.PHONY: eco-row-image
eco-row-image: $(ECO_DIR)/final/opn_row.png $(ECO_DIR)/final/opn_row_west.png
