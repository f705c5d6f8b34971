# Tukuche-PS chip level: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # twice this level's own estimate of 14,000 (the partition excluded)

[limits]
ir_drop_pct = 2.0                  # 3% per core rail, shared: 2% chip level, 1% inside the search partition

[routing]
top_layer = "TopMetal1"            # signals on Metal1 to TopMetal1
top_supply_layer = "TopMetal2"     # power grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                     # the chip is filled

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 25.0                   # 40 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0                  # 10 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 33.332                 # forwarded clock, core_clk divided by four
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "out_launch_clk"
modes = ["func"]
period_ns = 33.332                 # launch phase of the output port, core_clk divided by four
uncertainty_ns = [0.05, 0.25]
optional = true

# Clock, scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz on the core clock pad
uncertainty_ns = [0.05, 0.25]

# Register ring port, against ring_clk at its pad
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 45.0]
against = "pin"

# Output port, against the forwarded clock out_clk at its pad, into 10 pF
[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [0.0, 15.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [0.0, 15.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "out_last"
modes = ["func"]
output_ns = [0.0, 15.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "out_clk"
modes = ["func"]
load_ff = 10000

# Search throughput of the sustained workload, 8 channels x 64 phases x 8 bins per 16 us symbol
[[goal]]
figure = "bench_mhyp_per_s"
min = 256

# Die fixed at release 2.0's RTL freeze: core 1,929.60 x 1,927.80 um from 52% flat utilization,
# die 2,630 x 2,630 um with the ring margins derived from the kit (release 1.x: 2,752 um, 7,573,504 um2)
[[goal]]
figure = "die_area_um2"
max = 6916900
