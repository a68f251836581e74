kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks in functional mode
[[timing.clock]]
name = "clk_pg"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Clocks in scan shift, 25 MHz
[[timing.clock]]
name = "clk_pg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_ref"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Formatter link, east edge, on clk_pg
[[timing.port]]
name = "fmt_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]

# Register ring, north edge, on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Tester sync line, north edge, on clk_ref
[[timing.port]]
name = "sync_in"
modes = ["func"]
input_ns = [0.0, 9.0]

# Every other port and mode, drivers and loads
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained link throughput, beats accepted per 1000 clk_pg cycles
[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: 1,085.30 by 1,736.48 um, 1.6:1 at 53% utilization
[[goal]]
figure = "die_area_um2"
min = 1884500
max = 1884700

# Power on the workload run, typical corner, over the whole run as in release 1.1 (31.85 mW): at least 20% lower
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 25.5
