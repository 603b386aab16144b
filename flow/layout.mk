# LAYOUT
# The place-and-route program comes in as PNR and PNR_FLAGS from tools/.

-include tools/layout_tools.mk

LAYOUT_BUILD ?= build
FLOW_DIR ?= $(CURDIR)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 8
OPENROAD ?= openroad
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

FLOW_COMMON = $(wildcard $(FLOW_DIR)/common/*.tcl)

# One stage of one level: $(1) level, $(2) stage script, $(3) starting
# database, $(4) netlist, $(5) SDC, $(6) extra LEFs, $(7) extra Liberty.
define layout_stage
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs $(LAYOUT_BUILD)/$(1)/reports
	DESIGN_NAME=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(LAYOUT_BUILD)/$(1) REPORTS_DIR=$(LAYOUT_BUILD)/$(1)/reports \
	NUM_CORES=$(LAYOUT_THREADS) VT_LIST="$(LAYOUT_VT)" \
	START_DB="$(3)" NETLIST="$(4)" SDC_FILE="$(5)" \
	EXTRA_LEFS="$(6)" EXTRA_LIBS="$(7)" \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CONSTRAINT_GATE=$(CONSTRAINT_GATE) \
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

$(PART_DIR)/opn_part.lef: $(PART_DIR)/3_place.odb $(FLOW_DIR)/opn_part/abstract.tcl
	$(call layout_stage,opn_part,abstract,$<,,$(PART_SDC),$(SRAM_LEF),$(SRAM_LIB))

# ROW TOP
ROW_BLOCKS = $(SRAM_LEF) $(PART_DIR)/opn_part.lef
ROW_BLOCK_LIBS = $(SRAM_LIB) $(PART_DIR)/opn_part.lib

$(ROW_DIR)/1_floorplan.odb: $(ROW_NETLIST) $(ROW_SDC) $(PART_DIR)/opn_part.lef $(FLOW_COMMON) $(FLOW_DIR)/opn_row/setup.tcl $(FLOW_DIR)/opn_row/floorplan.tcl
	$(call layout_stage,opn_row,floorplan,,$(ROW_NETLIST),$(ROW_SDC),$(ROW_BLOCKS),$(ROW_BLOCK_LIBS))

$(ROW_DIR)/2_pdn.odb: $(ROW_DIR)/1_floorplan.odb $(FLOW_DIR)/opn_row/pdn.tcl
	$(call layout_stage,opn_row,pdn,$<,,$(ROW_SDC),$(ROW_BLOCKS),$(ROW_BLOCK_LIBS))

$(ROW_DIR)/3_place.odb: $(ROW_DIR)/2_pdn.odb $(FLOW_DIR)/opn_row/place.tcl
	$(call layout_stage,opn_row,place,$<,,$(ROW_SDC),$(ROW_BLOCKS),$(ROW_BLOCK_LIBS))

# PICTURES AND CHECKS
# Pictures come from the DEF, which OpenROAD reads; it can't read the
# router's database.
%/3_place.png: %/3_place.def
	LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(SRAM_LEF) $(if $(findstring opn_row,$*),$(PART_DIR)/opn_part.lef)" \
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_DIR)/common/image.tcl > $*/logs/image.log 2>&1

%/3_place.def: %/3_place.odb ;

.PHONY: opn_part_floorplan opn_part_pdn opn_part_place opn_part_abstract opn_part_image opn_part_check
opn_part_floorplan: $(PART_DIR)/1_floorplan.odb
opn_part_pdn: $(PART_DIR)/2_pdn.odb
opn_part_place: $(PART_DIR)/3_place.odb
opn_part_abstract: $(PART_DIR)/opn_part.lef
opn_part_image: $(PART_DIR)/3_place.png
opn_part_check: $(PART_DIR)/3_place.odb
	CHECK_DB=$< BLOCK_SETUP=$(FLOW_DIR)/opn_part/setup.tcl LIMITS=signoff/opn_part.limits.toml FLOW_DIR=$(FLOW_DIR) \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

.PHONY: opn_row_floorplan opn_row_pdn opn_row_place opn_row_image opn_row_check
opn_row_floorplan: $(ROW_DIR)/1_floorplan.odb
opn_row_pdn: $(ROW_DIR)/2_pdn.odb
opn_row_place: $(ROW_DIR)/3_place.odb
opn_row_image: $(ROW_DIR)/3_place.png
opn_row_check: $(ROW_DIR)/3_place.odb
	CHECK_DB=$< BLOCK_SETUP=$(FLOW_DIR)/opn_row/setup.tcl LIMITS=signoff/opn_row.limits.toml FLOW_DIR=$(FLOW_DIR) \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl
