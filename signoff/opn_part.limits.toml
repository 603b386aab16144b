# Chinchilla-OPN partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 24,000 cells; ceiling at twice that
cells = 48000

[limits]
# static IR: 2% per rail for the row, shared 1% partition and 1% top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# added to each SRAM macro's own Liberty power, so that power and IR drop
# assume at least the specification's 2 mW per macro
macro_mw.fakeram_256x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# OUTLINE
# the partition at 52% utilization of its routed cells and macros; the
# ceiling is about the die at which release 1.2's 6,501 um2 of them fill
# 50% of the core, the lower edge of the band
[[goal]]
figure = "die_area_um2"
max = 13000
