# Chinchilla-OPN row, second floorplan revision: the specification's port budgets
# Included ahead of opn_row.limits.toml, so these entries bind first on their ports.
kind = "block"
kit = "asap7"

# PORT BUDGETS, functional mode
[[timing.port]]
name = ["nlink_*", "slink_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "inj_*"
modes = ["func"]
input_pct = [0, 48]
output_pct = [0, 40]
