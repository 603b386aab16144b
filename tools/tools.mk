# TOOLS
TOOLS_DIR     ?= tools
SYNTH_TOOL    ?= gatesyn
EQUIV_TOOL    ?= eqcheck
LIBERTY_DIR   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
include $(TOOLS_DIR)/layout_tools.mk

# SYNTHESIS SETTINGS
SYNTH_THREADS ?= 8
SYNTH_VT      ?= RVT LVT
SYNTH_EFFORT  ?= high
SYNTH_MACROS  ?= fakeram_256x64
SYNTH_DEPS    := $(TOOLS_DIR)/synth.tcl

# EQUIVALENCE SETTINGS
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 1800
# every flavour, since repair after synthesis may take any of them
EQUIV_VT      ?= RVT LVT SLVT
EQUIV_DEPS    := $(TOOLS_DIR)/equiv.sh $(TOOLS_DIR)/equiv_job.yaml $(TOOLS_DIR)/prepare_netlist.py

# synthesize: top, sources, black boxes, constraints, output folder
define synthesize
mkdir -p $(5)
env SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_BLACKBOXES='$(3)' SYNTH_SDC='$(4)' SYNTH_OUT='$(5)' \
  SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_VT='$(SYNTH_VT)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_MACROS='$(SYNTH_MACROS)' \
  $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }
cp $(4) $(5)/$(1).sdc
grep -h "FLOW-040\|PROOF-001" $(5)/synth.log
cat $(5)/summary.txt
endef

# prove_equal: top, sources, netlist, stages folder, work folder, scan outputs of a netlist with stitched chains
define prove_equal
env EQUIV_REF_TOOL='$(SYNTH_TOOL)' EQUIV_TOOL='$(EQUIV_TOOL)' LIBERTY_DIR='$(LIBERTY_DIR)' EQUIV_VT='$(EQUIV_VT)' \
  SYNTH_MACROS='$(SYNTH_MACROS)' EQUIV_THREADS='$(EQUIV_THREADS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' \
  bash $(TOOLS_DIR)/equiv.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)'
endef

# netlist_from_db: layout database, netlist
define netlist_from_db
env NETLIST_DB='$(1)' NETLIST_OUT='$(2)' $(PNR) $(PNR_FLAGS) $(TOOLS_DIR)/db_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef
