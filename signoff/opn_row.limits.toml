# Chinchilla-OPN row top: the specification's limits
kind = "block"
kit = "asap7"

# planned 12,500 cells of its own; ceiling at twice that
cells = 25000

[limits]
# static IR: 2% per rail for the row, shared 1% top and 1% partition
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS, functional mode
[[timing.port]]
name = ["nlink_*", "slink_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["inj_*", "ej_*", "s_axis_*", "m_axis_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# PORT BUDGETS, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# DRIVERS AND LOADS, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_link_rate_pct"
min = 100

[[goal]]
figure = "bench_match_rate_pct"
min = 100

# OUTLINE
# the 12:1 strip of eight partitions at 52% utilization; the ceiling
# follows from the partition's, with the west region, seven channels and
# east region beside them
[[goal]]
figure = "die_area_um2"
max = 116400
