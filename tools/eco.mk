# ECO REVISION
# The router's own options for the revision's repair, and the proof of a row
# netlist, which holds the partitions as black boxes and two clocks.
PNR_ECO_HOOKS ?= $(CURDIR)/tools/eco_hooks.tcl

EQUIV_ROW_BLACKBOXES ?= opn_part
EQUIV_ROW_CLOCKS ?= clk reg_clk
EQUIV_ROW_DEPS := $(TOOLS_DIR)/equiv_row.sh $(TOOLS_DIR)/equiv_job.yaml $(TOOLS_DIR)/prepare_netlist.py

# prove_row_equal: top, sources, netlist, stages folder, work folder, scan outputs
define prove_row_equal
env EQUIV_REF_TOOL='$(SYNTH_TOOL)' EQUIV_TOOL='$(EQUIV_TOOL)' LIBERTY_DIR='$(LIBERTY_DIR)' EQUIV_VT='$(EQUIV_VT)' \
  SYNTH_MACROS='$(SYNTH_MACROS)' EQUIV_THREADS='$(EQUIV_THREADS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' \
  EQUIV_BLACKBOXES='$(EQUIV_ROW_BLACKBOXES)' EQUIV_CLOCKS='$(EQUIV_ROW_CLOCKS)' \
  bash $(TOOLS_DIR)/equiv_row.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)'
endef
