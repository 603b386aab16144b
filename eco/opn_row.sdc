# BASE CONSTRAINTS
# Clocks, derates, drivers, loads, exceptions and every budget not named
# below come unchanged from the base revision's file.
source constraints/opn_row.sdc

# REVISION BUDGETS
# Restated after the base file, so these values replace its functional
# budgets on the same ports and clock reference. Shift mode keeps 40%.
if {$sdc_mode eq "func"} {
  # The ECO revision of the statement of work (section 4) raises the mesh
  # link input and output delays from 45% to 55% of the clk period for the
  # chip's second floorplan, credit inputs included.
  port_budget $clk_reference $clk_period input 55 {nlink_in_* slink_in_*}
  port_budget $clk_reference $clk_period input 55 {nlink_out_credit* slink_out_credit*}
  port_budget $clk_reference $clk_period output 55 {nlink_* slink_*}

  # The same revision raises the PE inject input delays from 40% to 48% of
  # the clk period. inj_ready keeps the PE ports' 40%.
  port_budget $clk_reference $clk_period input 48 {inj_*}
}
