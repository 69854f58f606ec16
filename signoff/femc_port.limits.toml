# Liphook-FEMC port unit partition: the specification's limits
kind = "block"
kit  = "asap7"

# Planned cells of the port unit, doubled as a ceiling (estimate 35,000)
cells = 70000

[limits]
# 3% per rail, shared: 1.5% inside the partition, 1.5% in the top grid
ir_drop_pct = 1.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Core clock in functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

# Core clock in scan shift
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]
