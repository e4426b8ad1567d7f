# eca_port: one RF port's partition, hardened and placed four times in eca
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                      # twice the planned 18,000

[limits]
ir_drop_pct = 0.6                  # 0.75% share of the 2% budget, at 1.25 times the load

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.3

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 7.3244
uncertainty_ns = [0.05, 0.22]

# Outline at RTL freeze: 1,092.96 um x 1,530.90 um (1.4:1), 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1673300
