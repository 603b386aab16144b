ifndef SYNTH_TOOL
include tools/tools.mk
endif

BUILD ?= build

# SOURCES
RTL_PACKAGE := rtl/opn_pkg.sv
ROW_ONLY_RTL := rtl/opn_row.sv rtl/opn_ctx_alloc.sv $(wildcard rtl/opn_axis_*.sv rtl/opn_reg_*.sv)
PART_RTL := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE) $(ROW_ONLY_RTL),$(wildcard rtl/*.sv))
ROW_RTL := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv))

PART_SYNTH := $(BUILD)/opn_part/synth
ROW_SYNTH := $(BUILD)/opn_row/synth

# The partition's netlist after placement with stitched scan chains.
PART_SCAN_NETLIST ?= $(BUILD)/opn_part/3_place.v
PART_SCAN_OUTPUTS := scan_east_out scan_west_out

.PHONY: synth synth-part synth-row equiv-part equiv-part-scan

synth: synth-part synth-row

synth-part: $(PART_SYNTH)/opn_part.v

synth-row: $(ROW_SYNTH)/opn_row.v

# SYNTHESIS
$(PART_SYNTH)/opn_part.v: $(PART_RTL) constraints/opn_part.sdc $(SYNTH_DEPS)
	$(call synthesize,opn_part,$(PART_RTL),,constraints/opn_part.sdc,$(PART_SYNTH))

# The partition is a black box here until layout gives its timing view.
# synthesize_row: sources, output folder
ROW_SYNTH_SDC := constraints/opn_row.sdc
synthesize_row = $(call synthesize,opn_row,$(1),opn_part,$(ROW_SYNTH_SDC),$(2))

$(ROW_SYNTH)/opn_row.v: $(ROW_RTL) $(ROW_SYNTH_SDC) $(SYNTH_DEPS)
	$(call synthesize_row,$(ROW_RTL),$(ROW_SYNTH))

# EQUIVALENCE
equiv-part: $(PART_SYNTH)/opn_part.v $(EQUIV_DEPS)
	$(call prove_equal,opn_part,$(PART_RTL),$<,$(PART_SYNTH)/stages,$(BUILD)/opn_part/equiv,)

$(BUILD)/opn_part/3_place.v: $(BUILD)/opn_part/3_place.odb $(TOOLS_DIR)/db_netlist.tcl
	$(call netlist_from_db,$<,$@)

equiv-part-scan: $(PART_SCAN_NETLIST) $(EQUIV_DEPS)
	$(call prove_equal,opn_part,$(PART_RTL),$<,,$(BUILD)/opn_part/equiv_scan,$(PART_SCAN_OUTPUTS))
