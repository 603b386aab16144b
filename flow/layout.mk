# LAYOUT
# The place-and-route program comes in as PNR, PNR_FLAGS and PNR_HOOKS
# from tools/.

-include tools/layout_tools.mk

LAYOUT_BUILD ?= build
FLOW_DIR ?= $(CURDIR)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 8
OPENROAD ?= openroad
# Python with the klayout module, for the GDS merge
PYTHON_EXE ?= python3
LAYOUT_VT ?= RVT LVT SLVT
CONSTRAINT_GATE ?= 1
LAYOUT_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

PART_NETLIST ?= $(LAYOUT_BUILD)/opn_part/synth/opn_part.v
PART_SDC ?= constraints/opn_part.sdc
PART_DIR = $(LAYOUT_BUILD)/opn_part

ROW_NETLIST ?= $(LAYOUT_BUILD)/opn_row/synth/opn_row.v
ROW_SDC ?= constraints/opn_row.sdc
ROW_DIR = $(LAYOUT_BUILD)/opn_row

FLOW_COMMON = $(addprefix $(FLOW_DIR)/common/,setup.tcl strip.tcl pins.tcl scan.tcl clock.tcl reports.tcl) $(PNR_HOOKS)

# Placement times the slow corner; the clock tree and routing stages repair
# hold at the fast corner too.
STAGE_CORNERS ?= ss

# One stage of one level: $(1) level, $(2) stage script, $(3) starting
# database, $(4) netlist, $(5) SDC, $(6) extra LEFs, $(7) extra Liberty.
define layout_stage
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs $(LAYOUT_BUILD)/$(1)/reports
	DESIGN_NAME=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(LAYOUT_BUILD)/$(1) REPORTS_DIR=$(LAYOUT_BUILD)/$(1)/reports \
	NUM_CORES=$(LAYOUT_THREADS) VT_LIST="$(LAYOUT_VT)" LAYOUT_CORNERS="$(STAGE_CORNERS)" \
	START_DB="$(3)" NETLIST="$(4)" SDC_FILE="$(5)" \
	EXTRA_LEFS="$(6)" EXTRA_LIBS="$(7)" \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CONSTRAINT_GATE=$(CONSTRAINT_GATE) LAYOUT_HOOKS="$(PNR_HOOKS)" \
	$(PNR) $(PNR_FLAGS) $(FLOW_DIR)/$(1)/$(2).tcl > $(LAYOUT_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# PARTITION
$(PART_DIR)/1_floorplan.odb: $(PART_NETLIST) $(PART_SDC) $(FLOW_COMMON) $(FLOW_DIR)/opn_part/setup.tcl $(FLOW_DIR)/opn_part/floorplan.tcl
	$(call layout_stage,opn_part,floorplan,,$(PART_NETLIST),$(PART_SDC),$(SRAM_LEF),$(SRAM_LIB))

$(PART_DIR)/2_pdn.odb: $(PART_DIR)/1_floorplan.odb $(FLOW_DIR)/opn_part/pdn.tcl
	$(call layout_stage,opn_part,pdn,$<,,$(PART_SDC),$(SRAM_LEF),$(SRAM_LIB))

$(PART_DIR)/3_place.odb: $(PART_DIR)/2_pdn.odb $(FLOW_DIR)/opn_part/place.tcl
	$(call layout_stage,opn_part,place,$<,,$(PART_SDC),$(SRAM_LEF),$(SRAM_LIB))

$(PART_DIR)/4_cts.odb: private STAGE_CORNERS = ss ff
$(PART_DIR)/4_cts.odb: $(PART_DIR)/3_place.odb $(FLOW_DIR)/opn_part/cts.tcl
	$(call layout_stage,opn_part,cts,$<,,$(PART_SDC),$(SRAM_LEF),$(SRAM_LIB))

$(PART_DIR)/final/opn_part.def: private STAGE_CORNERS = ss ff
$(PART_DIR)/final/opn_part.def: $(PART_DIR)/4_cts.odb $(FLOW_DIR)/opn_part/route.tcl
	$(call layout_stage,opn_part,route,$<,,$(PART_SDC),$(SRAM_LEF),$(SRAM_LIB))

# ROW TOP
# The row is built on the partition's routed views.
VIEW_CORNERS = ss tt ff
PART_VIEWS = $(PART_DIR)/views
ROW_VIEWS = $(ROW_DIR)/views
PART_VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/opn_part_$(corner).lib) $(PART_VIEWS)/opn_part.gds
ROW_VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(ROW_VIEWS)/opn_row_$(corner).lib) $(ROW_VIEWS)/opn_row.gds
ROW_BLOCKS = $(SRAM_LEF) $(PART_VIEWS)/opn_part.lef
ROW_BLOCK_LIBS = $(SRAM_LIB) $(PART_VIEWS)/opn_part_%CORNER%.lib

$(ROW_DIR)/1_floorplan.odb: $(ROW_NETLIST) $(ROW_SDC) $(PART_VIEW_FILES) $(FLOW_COMMON) $(FLOW_DIR)/opn_row/setup.tcl $(FLOW_DIR)/opn_row/floorplan.tcl
	$(call layout_stage,opn_row,floorplan,,$(ROW_NETLIST),$(ROW_SDC),$(ROW_BLOCKS),$(ROW_BLOCK_LIBS))

$(ROW_DIR)/2_pdn.odb: $(ROW_DIR)/1_floorplan.odb $(FLOW_DIR)/opn_row/pdn.tcl
	$(call layout_stage,opn_row,pdn,$<,,$(ROW_SDC),$(ROW_BLOCKS),$(ROW_BLOCK_LIBS))

$(ROW_DIR)/3_place.odb: $(ROW_DIR)/2_pdn.odb $(FLOW_DIR)/opn_row/place.tcl
	$(call layout_stage,opn_row,place,$<,,$(ROW_SDC),$(ROW_BLOCKS),$(ROW_BLOCK_LIBS))

$(ROW_DIR)/4_cts.odb: private STAGE_CORNERS = ss ff
$(ROW_DIR)/4_cts.odb: $(ROW_DIR)/3_place.odb $(FLOW_DIR)/opn_row/cts.tcl
	$(call layout_stage,opn_row,cts,$<,,$(ROW_SDC),$(ROW_BLOCKS),$(ROW_BLOCK_LIBS))

$(ROW_DIR)/final/opn_row.def: private STAGE_CORNERS = ss ff
$(ROW_DIR)/final/opn_row.def: $(ROW_DIR)/4_cts.odb $(FLOW_DIR)/opn_row/route.tcl
	$(call layout_stage,opn_row,route,$<,,$(ROW_SDC),$(ROW_BLOCKS),$(ROW_BLOCK_LIBS))

# GDS
# Streamed from the DEF with the platform's layer map; cells stay
# instances, and the partition's GDS is merged into the row's.
LAYOUT_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LAYOUT_CELL_LEFS = $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
LAYOUT_CELL_GDS = $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
LAYOUT_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
# The SRAM macros have no layout in the platform and stay as their LEF view.
LAYOUT_BLACK_BOXES = fakeram_256x64

# stream: level, extra LEFs, extra GDS files
define stream
	$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $(LAYOUT_BUILD)/$(1)/final/$(1).def --top $(1) \
	  --lyt $(LAYOUT_LYT) --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(2) \
	  --gds $(LAYOUT_CELL_GDS) $(3) --black-box $(LAYOUT_BLACK_BOXES) \
	  --out $(LAYOUT_BUILD)/$(1)/final/$(1).gds > $(LAYOUT_BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$(1)/logs/gds.log; exit 1; }
endef

$(PART_DIR)/final/opn_part.gds: $(PART_DIR)/final/opn_part.def $(FLOW_DIR)/common/gds.py
	$(call stream,opn_part,$(SRAM_LEF),)

$(ROW_DIR)/final/opn_row.gds: $(ROW_DIR)/final/opn_row.def $(PART_VIEWS)/opn_part.gds $(FLOW_DIR)/common/gds.py
	$(call stream,opn_row,$(ROW_BLOCKS),$(PART_VIEWS)/opn_part.gds)

# HAND-OFF VIEWS
# Abstract, netlist, constraints and GDS once, then timing and parasitics
# per corner, each corner in a session of its own and from the SDC
# without its driving cells.
# view_corner: level, corner, SDC, extra LEFs, extra Liberty
define view_corner
	@mkdir -p $(LAYOUT_BUILD)/$(1)/views
	DESIGN_NAME=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(LAYOUT_BUILD)/$(1) REPORTS_DIR=$(LAYOUT_BUILD)/$(1)/reports VIEWS_DIR=$(LAYOUT_BUILD)/$(1)/views \
	NUM_CORES=$(LAYOUT_THREADS) VT_LIST="$(LAYOUT_VT)" LAYOUT_CORNERS=$(2) SDC_FOR_VIEWS=1 \
	START_DB=$(LAYOUT_BUILD)/$(1)/final/$(1).odb NETLIST= SDC_FILE="$(3)" \
	EXTRA_LEFS="$(4)" EXTRA_LIBS="$(5)" \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CONSTRAINT_GATE=$(CONSTRAINT_GATE) LAYOUT_HOOKS="$(PNR_HOOKS)" \
	$(PNR) $(PNR_FLAGS) $(FLOW_DIR)/common/views.tcl > $(LAYOUT_BUILD)/$(1)/logs/views_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$(1)/logs/views_$(2).log; exit 1; }
endef

# view_sdc: level, mode, SDC, extra LEFs, extra Liberty
define view_sdc
	@mkdir -p $(LAYOUT_BUILD)/$(1)/views
	DESIGN_NAME=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=$(2) \
	RESULTS_DIR=$(LAYOUT_BUILD)/$(1) REPORTS_DIR=$(LAYOUT_BUILD)/$(1)/reports VIEWS_DIR=$(LAYOUT_BUILD)/$(1)/views \
	NUM_CORES=$(LAYOUT_THREADS) VT_LIST="$(LAYOUT_VT)" LAYOUT_CORNERS=ss \
	START_DB=$(LAYOUT_BUILD)/$(1)/final/$(1).odb NETLIST= SDC_FILE="$(3)" \
	EXTRA_LEFS="$(4)" EXTRA_LIBS="$(5)" \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CONSTRAINT_GATE=$(CONSTRAINT_GATE) LAYOUT_HOOKS="$(PNR_HOOKS)" \
	$(PNR) $(PNR_FLAGS) $(FLOW_DIR)/common/sdc_view.tcl > $(LAYOUT_BUILD)/$(1)/logs/sdc_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$(1)/logs/sdc_$(2).log; exit 1; }
endef

SDC_MODES = func shift

$(PART_VIEWS)/opn_part_%.sdc: $(PART_DIR)/final/opn_part.def $(PART_SDC) $(FLOW_DIR)/common/sdc_view.tcl
	$(call view_sdc,opn_part,$*,$(PART_SDC),$(SRAM_LEF),$(SRAM_LIB))

$(ROW_VIEWS)/opn_row_%.sdc: $(ROW_DIR)/final/opn_row.def $(ROW_SDC) $(FLOW_DIR)/common/sdc_view.tcl
	$(call view_sdc,opn_row,$*,$(ROW_SDC),$(ROW_BLOCKS),$(ROW_BLOCK_LIBS))

$(PART_VIEWS)/opn_part_%.lib: $(PART_DIR)/final/opn_part.def $(FLOW_DIR)/common/views.tcl
	$(call view_corner,opn_part,$*,$(PART_SDC),$(SRAM_LEF),$(SRAM_LIB))

$(PART_VIEWS)/opn_part.gds: $(PART_DIR)/final/opn_part.gds
	cp $< $@

$(PART_VIEWS)/opn_part.lef: $(PART_VIEWS)/opn_part_ss.lib ;

$(ROW_VIEWS)/opn_row_%.lib: $(ROW_DIR)/final/opn_row.def $(FLOW_DIR)/common/views.tcl
	$(call view_corner,opn_row,$*,$(ROW_SDC),$(ROW_BLOCKS),$(ROW_BLOCK_LIBS))

$(ROW_VIEWS)/opn_row.gds: $(ROW_DIR)/final/opn_row.gds
	cp $< $@

# PICTURES AND CHECKS
# Pictures come from the DEF, which OpenROAD reads; it can't read the
# router's database.
PICTURE_LEFS = $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(SRAM_LEF)

%/3_place.png: %/3_place.def
	LEFS="$(PICTURE_LEFS) $(if $(findstring opn_row,$*),$(PART_VIEWS)/opn_part.lef)" IMAGE_WIDTH=1200 \
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_DIR)/common/image.tcl > $*/logs/image.log 2>&1

%/3_place.def: %/3_place.odb ;

$(PART_DIR)/final/opn_part.png: $(PART_DIR)/final/opn_part.def
	LEFS="$(PICTURE_LEFS)" IMAGE_WIDTH=800 DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(FLOW_DIR)/common/image.tcl > $(PART_DIR)/logs/image_final.log 2>&1

$(ROW_DIR)/final/opn_row.png: $(ROW_DIR)/final/opn_row.def
	LEFS="$(PICTURE_LEFS) $(PART_VIEWS)/opn_part.lef" IMAGE_WIDTH=1200 DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(FLOW_DIR)/common/image.tcl > $(ROW_DIR)/logs/image_final.log 2>&1

# TARGETS

.PHONY: layout opn_part_floorplan opn_part_pdn opn_part_place opn_part_cts opn_part_route opn_part_gds opn_part_views \
  opn_part_image opn_part_check
opn_part_floorplan: $(PART_DIR)/1_floorplan.odb
opn_part_pdn: $(PART_DIR)/2_pdn.odb
opn_part_place: $(PART_DIR)/3_place.odb
opn_part_cts: $(PART_DIR)/4_cts.odb
opn_part_route: $(PART_DIR)/final/opn_part.def
opn_part_gds: $(PART_DIR)/final/opn_part.gds
opn_part_views: $(PART_VIEW_FILES) $(foreach mode,$(SDC_MODES),$(PART_VIEWS)/opn_part_$(mode).sdc)
opn_part_image: $(PART_DIR)/3_place.png $(PART_DIR)/final/opn_part.png
opn_part_check: $(PART_DIR)/3_place.odb
	CHECK_DB=$< BLOCK_SETUP=$(FLOW_DIR)/opn_part/setup.tcl LIMITS=signoff/opn_part.limits.toml FLOW_DIR=$(FLOW_DIR) \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

.PHONY: opn_row_floorplan opn_row_pdn opn_row_place opn_row_cts opn_row_route opn_row_gds opn_row_views \
  opn_row_image opn_row_check
opn_row_floorplan: $(ROW_DIR)/1_floorplan.odb
opn_row_pdn: $(ROW_DIR)/2_pdn.odb
opn_row_place: $(ROW_DIR)/3_place.odb
opn_row_cts: $(ROW_DIR)/4_cts.odb
opn_row_route: $(ROW_DIR)/final/opn_row.def
opn_row_gds: $(ROW_DIR)/final/opn_row.gds
opn_row_views: $(ROW_VIEW_FILES) $(foreach mode,$(SDC_MODES),$(ROW_VIEWS)/opn_row_$(mode).sdc)
opn_row_image: $(ROW_DIR)/3_place.png $(ROW_DIR)/final/opn_row.png
opn_row_check: $(ROW_DIR)/3_place.odb
	CHECK_DB=$< BLOCK_SETUP=$(FLOW_DIR)/opn_row/setup.tcl LIMITS=signoff/opn_row.limits.toml FLOW_DIR=$(FLOW_DIR) \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

# Both levels to GDS, the partition first, then the hand-off views.
layout: opn_part_gds opn_part_views opn_row_gds opn_row_views

# FLAT TIMING
# The own check of scripts/checks.mk on this build's routed netlists and
# parasitics, in both modes at SS and FF.
.PHONY: opn_row_flat
opn_row_flat: $(ROW_DIR)/final/opn_row.def $(PART_DIR)/final/opn_part.def
	$(MAKE) --no-print-directory -k check-flat CHECKS_DIR=$(ROW_DIR)/checks \
	  CHECK_PART_NETLIST=$(PART_DIR)/final/opn_part.v CHECK_PART_SPEF=$(PART_DIR)/final/opn_part.spef \
	  CHECK_ROW_NETLIST=$(ROW_DIR)/final/opn_row.v CHECK_ROW_SPEF=$(ROW_DIR)/final/opn_row.spef
