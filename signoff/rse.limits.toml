# rse: relay frame reassembly and segmentation engine, limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 2.5                  # static drop per rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.331               # a crossing is bounded by one destination period

# Functional mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 16.667                 # 60 MHz, divided from core_clk
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 8.331                  # 120 MHz + 200 ppm
uncertainty_ns = [0.05, 0.25]

# Scan shift clocks, every clock pin driven by the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Functional mode ports
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.6, 3.3]              # relative to rx_clkN at the pin
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "radio_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bb_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift ports, strobed by the tester at 40% of the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency, from the workload and latency runs of the testbench
[[goal]]
figure = "bench_fwd_ingress_pct"   # lane words taken in, of those offered at full rate
min = 100

[[goal]]
figure = "bench_ret_ingress_pct"   # radio words taken in, of cycles with radio_in_valid high
min = 100

[[goal]]
figure = "bench_max_ret_latency_cycles"   # one-cell radio packet to the backbone port, idle path
max = 12

# Outline, held from RTL freeze: 53% starting utilization at about 3:1
# for the frozen RTL's cell area with scan flip-flops and its nine macros
# gives a die of 4037.8 x 1364.6 um; 1% is allowed for row and site snapping.
[[goal]]
figure = "die_area_um2"
max = 5565000
