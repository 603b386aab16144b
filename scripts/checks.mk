# OWN CHECKS
# The targets that sign-off does not measure: scan shift, unknowns after
# reset, SLVT share, outline and channels, and flat timing of the row.
# They read what the layout left in build/ and never rebuild it. A missing
# input fails the check, so run them with make -k to see every result.
# FLAT_NO_ROW_SPEF=1 times a row without its parasitics as a trial, which
# never passes.

CHECKS_DIR ?= build/checks
CHECK_PYTHON ?= python3
CHECK_STA ?= sta
CHECK_THREADS ?= 4
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
XSIM ?= tools/xsim.sh
SCAN_SIMULATOR ?= tools/scan_sim.sh

CHECK_PART_NETLIST ?= build/opn_part/final/opn_part.v
CHECK_ROW_NETLIST ?= build/opn_row/final/opn_row.v
CHECK_PART_DEF ?= build/opn_part/final/opn_part.def
CHECK_ROW_DEF ?= build/opn_row/final/opn_row.def
CHECK_PART_LEF ?= build/opn_part/views/opn_part.lef
CHECK_PART_SPEF ?= build/opn_part/final/opn_part.spef
CHECK_ROW_SPEF ?= build/opn_row/final/opn_row.spef
CHECK_ROW_SDC ?= constraints/opn_row.sdc
CHECK_ECO_BASE_DEF ?= $(CHECK_ROW_DEF)
CHECK_ECO_DEF ?= build/opn_row_eco/final/opn_row.def
PIN_ORDER_DIR ?= doc/pins

CHECK_XSIM_NETLISTS ?= build/opn_part/synth/opn_part.v build/opn_row/synth/opn_row.v

.PHONY: own-checks check-scan check-scan-part check-scan-row check-scan-part-verilator check-xsim check-xsim-rtl check-xsim-netlist \
  check-vt check-outline check-flat check-tree check-revision pin-orders own-checks-eco own-checks-metal check-hold-cells report-delay-cells

own-checks: check-scan check-xsim check-vt check-outline check-flat check-tree check-hold-cells

# The same checks on the ECO revision's row, with its own constraints, and
# the revision's targets against the base.
ECO_CHECK_SETTINGS = CHECKS_DIR=$(CHECKS_DIR)/eco CHECK_ROW_NETLIST=build/opn_row_eco/final/opn_row.v \
  CHECK_ROW_DEF=build/opn_row_eco/final/opn_row.def CHECK_ROW_SPEF=build/opn_row_eco/final/opn_row.spef \
  CHECK_ROW_SDC=eco/opn_row.sdc CHECK_XSIM_NETLISTS="build/opn_part/synth/opn_part.v build/opn_row_eco/final/opn_row.v"

own-checks-eco: check-revision
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) check-scan-row check-xsim-netlist check-vt check-outline check-flat check-tree

# The same checks on the metal revision, at the second floorplan's
# constraints.
METAL_CHECK_SETTINGS = CHECKS_DIR=$(CHECKS_DIR)/metal CHECK_ROW_NETLIST=build/opn_row_metal/final/opn_row.v \
  CHECK_ROW_DEF=build/opn_row_metal/final/opn_row.def CHECK_ROW_SPEF=build/opn_row_metal/final/opn_row.spef \
  CHECK_ROW_SDC=eco/opn_row.sdc CHECK_XSIM_NETLISTS="build/opn_part/synth/opn_part.v build/opn_row_metal/final/opn_row.v"

own-checks-metal:
	$(MAKE) --no-print-directory $(METAL_CHECK_SETTINGS) check-scan-row check-xsim-netlist check-vt check-outline check-flat check-tree

# SCAN SHIFT
# Four-state runs of both levels, and a two-state run of the partition in
# Verilator, where the row takes too long to compile.
check-scan: check-scan-part check-scan-row check-scan-part-verilator

check-scan-part:
	$(CHECK_PYTHON) scripts/scan_shift.py --level opn_part --netlist $(CHECK_PART_NETLIST) \
	  --work $(CHECKS_DIR)/scan --simulator $(SCAN_SIMULATOR)

check-scan-row:
	$(CHECK_PYTHON) scripts/scan_shift.py --level opn_row --netlist $(CHECK_PART_NETLIST) $(CHECK_ROW_NETLIST) \
	  --work $(CHECKS_DIR)/scan --simulator $(SCAN_SIMULATOR)

check-scan-part-verilator:
	$(CHECK_PYTHON) scripts/scan_shift.py --level opn_part --netlist $(CHECK_PART_NETLIST) \
	  --work $(CHECKS_DIR)/scan_verilator

# Netlist of a level's placed or routed DEF, for a check before the final
# netlist exists, e.g. CHECK_ROW_NETLIST=build/checks/netlists/opn_row_4_cts.v.
$(CHECKS_DIR)/netlists/opn_row_%.v: build/opn_row/%.def
	@mkdir -p $(@D)
	PLATFORM_DIR=$(CHECK_PLATFORM) DEF=$< NETLIST_OUT=$@ \
	EXTRA_LEFS="$(CHECK_PLATFORM)/lef/fakeram_256x64.lef $(CHECK_PART_LEF)" \
	  openroad -no_init -exit scripts/def_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# UNKNOWNS AFTER RESET
# On the RTL, and on the netlists of both levels from their X start.
check-xsim: check-xsim-rtl check-xsim-netlist

check-xsim-rtl:
	bash $(XSIM) $(CHECKS_DIR)/xsim/rtl rtl

check-xsim-netlist:
	bash $(XSIM) $(CHECKS_DIR)/xsim/netlist netlist $(CHECK_XSIM_NETLISTS)

# SLVT SHARE, OUTLINE AND CHANNELS
check-vt:
	$(CHECK_PYTHON) scripts/vt_share.py --part $(CHECK_PART_DEF) --row $(CHECK_ROW_DEF)

check-outline:
	$(CHECK_PYTHON) scripts/outline.py --part $(CHECK_PART_DEF) --row $(CHECK_ROW_DEF) --part-lef $(CHECK_PART_LEF)

# ECO REVISION
# What the sign-off command's frozen check does not judge: the AXI4-Stream
# pins on the north edge within 60 um of the west end, and the partitions
# in their places. Give CHECK_ECO_BASE_DEF when the revision ran on a
# snapshot of the base.
check-revision:
	$(CHECK_PYTHON) scripts/check_revision.py --base $(CHECK_ECO_BASE_DEF) --revision $(CHECK_ECO_DEF)

# PIN ORDERS
# Written for hand-off, one file a level and revision. The partition's
# pins are the same in every revision.
pin-orders:
	$(CHECK_PYTHON) scripts/pin_order.py --def $(CHECK_PART_DEF) --out $(PIN_ORDER_DIR)/opn_part.csv
	$(CHECK_PYTHON) scripts/pin_order.py --def $(CHECK_ROW_DEF) --out $(PIN_ORDER_DIR)/opn_row_base.csv
	$(CHECK_PYTHON) scripts/pin_order.py --def $(CHECK_ECO_DEF) --out $(PIN_ORDER_DIR)/opn_row_eco.csv
	$(CHECK_PYTHON) scripts/pin_order.py --def build/opn_row_metal/final/opn_row.def --out $(PIN_ORDER_DIR)/opn_row_metal.csv

# HOLD-FIX CELLS
# The partition's hold-fix cells by the cause of the path they pad, at most
# HOLD_CELL_LIMIT of them.
HOLD_CELL_LIMIT ?= 3500
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(CHECK_PLATFORM)/lef/fakeram_256x64.lef

# The hold cells' delay at FF against SS, the table of the spec.
report-delay-cells:
	$(CHECK_PYTHON) scripts/delay_cells.py --lib-dir $(CHECK_PLATFORM)/lib/NLDM

check-hold-cells:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) scripts/hold_causes.py --def $(CHECK_PART_DEF) --lef $(CHECK_LEFS) --max $(HOLD_CELL_LIMIT) \
	  --csv $(CHECKS_DIR)/hold_causes.csv

# FLAT TIMING
# One sta session for each mode and corner, one after the other.
FLAT_RUNS = func_ss func_ff shift_ss shift_ff

check-flat: $(foreach run,$(FLAT_RUNS),check-flat-$(run))

check-flat-%:
	@mkdir -p $(CHECKS_DIR)/flat
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_REPORT=$(CHECKS_DIR)/flat/$*.rpt FLOW_HOME=$(FLOW_HOME) \
	PART_NETLIST=$(CHECK_PART_NETLIST) PART_SPEF=$(CHECK_PART_SPEF) \
	ROW_NETLIST=$(CHECK_ROW_NETLIST) ROW_SPEF=$(CHECK_ROW_SPEF) \
	ROW_SDC=$(CHECK_ROW_SDC) SRAM_LIB=$(CHECK_PLATFORM)/lib/NLDM/fakeram_256x64.lib FLAT_EXTRA_TCL=$(FLAT_EXTRA_TCL) \
	FLAT_PORT_GROUPS="$(FLAT_PORT_GROUPS)" \
	  $(CHECK_STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat/$*.log 2>&1; status=$$?; grep "^PASS\|^FAIL\|^INFO\|^Error" $(CHECKS_DIR)/flat/$*.log; exit $$status

# TOP CLOCK TREE
# Balance, transitions and skew of the row's tree, read from the functional
# flat timing reports at SS and FF.
check-tree: check-flat-func_ss check-flat-func_ff
	$(CHECK_PYTHON) scripts/clock_tree.py $(CHECKS_DIR)/flat

# REVISION BUDGETS
# Flat timing at SS with the second floorplan's budgets (mesh links 55%,
# inject inputs 48%), reported for the credit, link and inject inputs. The
# report is read, not judged: the base revision is signed off at its own
# budgets.
REVISION_GROUPS = nlink_out_credit* slink_out_credit* nlink_in_* slink_in_* inj_data* inj_valid*

report-revision-budgets:
	@mkdir -p $(CHECKS_DIR)/revision
	-$(MAKE) --no-print-directory check-flat-func_ss CHECKS_DIR=$(CHECKS_DIR)/revision CHECK_ROW_SDC=$(ECO_SDC) \
	  FLAT_PORT_GROUPS="$(REVISION_GROUPS)" > $(CHECKS_DIR)/revision/report.log 2>&1
	@grep "^INFO port group\|^PASS slack\|^FAIL slack" $(CHECKS_DIR)/revision/report.log
	@test $$(grep -c "^INFO port group" $(CHECKS_DIR)/revision/report.log) -eq 12 \
	  || { echo "FAIL report-revision-budgets: port groups missing, see $(CHECKS_DIR)/revision/report.log"; exit 1; }

# BAD INPUTS
# Each check is run once on an input broken on purpose and must fail:
# a scan flop whose scan input is tied to scan_en, an RTL copy whose
# stream output valid has no reset, a partition DEF with every cell made
# SLVT, a partition DEF without its SRAM macros, a row DEF with the east
# partition moved 5 um east, a partition DEF with one hold cell made a NAND
# gate, flat timing without the row's parasitics or
# without those of one partition output net, a row whose clock net to
# partitions 6 and 7 carries 200 fF more than its wire, tree reports with
# partition 7's clock pin 6 ps late at SS, and a revision
# DEF with one AXI4-Stream pin moved to x = 80 um.
BAD_DIR = $(CHECKS_DIR)/bad

define expect_failure
	@if $(1) > $(BAD_DIR)/$(2).log 2>&1; then \
	  echo "FAIL $(2): the check passed a bad input, see $(BAD_DIR)/$(2).log"; exit 1; \
	else \
	  grep "FAIL" $(BAD_DIR)/$(2).log | head -5; echo "PASS $(2): the check failed as it must"; \
	fi
endef

.PHONY: own-checks-bad report-revision-budgets
own-checks-bad: check-flat-func_ss check-flat-func_ff
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	sed '0,/\.SI(/s/\.SI([^)]*)/.SI(scan_en)/' $(CHECK_PART_NETLIST) > $(BAD_DIR)/opn_part_scan.v
	$(call expect_failure,$(CHECK_PYTHON) scripts/scan_shift.py --level opn_part --netlist $(BAD_DIR)/opn_part_scan.v --work $(BAD_DIR)/scan --simulator $(SCAN_SIMULATOR),scan)
	cp -r rtl $(BAD_DIR)/rtl
	perl -0pi -e "s/out_valid_q\s*<=\s*1'b0;//" $(BAD_DIR)/rtl/opn_axis_out.sv
	$(call expect_failure,bash $(XSIM) $(BAD_DIR)/xsim rtl $(BAD_DIR)/rtl,xsim)
	sed -E 's/(_ASAP7_75t_)(R|L) /\1SL /' $(CHECK_PART_DEF) > $(BAD_DIR)/opn_part_slvt.def
	$(call expect_failure,$(CHECK_PYTHON) scripts/vt_share.py --part $(BAD_DIR)/opn_part_slvt.def,vt)
	perl -ne 'print unless /^\s+- \S+ fakeram_256x64 \+/' $(CHECK_PART_DEF) > $(BAD_DIR)/opn_part_macros.def
	$(call expect_failure,$(CHECK_PYTHON) scripts/outline.py --part $(BAD_DIR)/opn_part_macros.def,utilization)
	perl -pe 's/^(\s+- g_part\\\[7\\\]\.u_part opn_part \+ (?:FIXED|PLACED) \( )(\d+)/$$1.($$2 + 5000)/e' $(CHECK_ROW_DEF) \
	  > $(BAD_DIR)/opn_row_channel.def
	$(call expect_failure,$(CHECK_PYTHON) scripts/outline.py --row $(BAD_DIR)/opn_row_channel.def --part-lef $(CHECK_PART_LEF),outline)
	perl -pe 's/^(\s+- hold\S* )(?:BUF|HB)\w+(_ASAP7_75t_\w+ \+)/$${1}NAND2x1$$2/ && $$done++ if !$$done' $(CHECK_PART_DEF) \
	  > $(BAD_DIR)/opn_part_hold_nand.def
	$(call expect_failure,$(CHECK_PYTHON) scripts/hold_causes.py --def $(BAD_DIR)/opn_part_hold_nand.def --lef $(CHECK_LEFS),hold-cells)
	$(call expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-func_ss CHECKS_DIR=$(BAD_DIR) CHECK_ROW_SPEF=$(BAD_DIR)/none.spef,flat)
	$(call expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-func_ss CHECKS_DIR=$(BAD_DIR)/skew FLAT_EXTRA_TCL=tests/cases/flat_skew_load.tcl,skew)
	perl -0777 -pe '($$id) = /^\*(\d+) ej_valid\[0\]$$/m or die; s/^\*D_NET \*$$id .*?^\*END\n//ms or die' \
	  $(CHECK_PART_SPEF) > $(BAD_DIR)/opn_part_net.spef
	$(call expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-func_ss CHECKS_DIR=$(BAD_DIR)/parasitics CHECK_PART_SPEF=$(BAD_DIR)/opn_part_net.spef,parasitics)
	mkdir -p $(BAD_DIR)/tree && cp $(CHECKS_DIR)/flat/func_*_tree.rpt $(CHECKS_DIR)/flat/func_*_skew.rpt $(BAD_DIR)/tree
	perl -pi -e 's/^(partition g_part\[7\]\S* pin \S+ arrival )(-?[\d.]+)/$$1.($$2 + 6)/e' $(BAD_DIR)/tree/func_ss_tree.rpt
	$(call expect_failure,$(CHECK_PYTHON) scripts/clock_tree.py $(BAD_DIR)/tree,tree)
	perl -0777 -pe 's/(- s_axis_tdata\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \( )-?\d+/$${1}80000/s' $(CHECK_ECO_DEF) \
	  > $(BAD_DIR)/opn_row_eco_axis.def
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_revision.py --base $(CHECK_ECO_BASE_DEF) --revision $(BAD_DIR)/opn_row_eco_axis.def,revision)
