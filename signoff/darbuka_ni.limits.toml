# Darbuka-NI sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Each SRAM is taken as 3 mW; targets stand at the slow corner
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.0

# Register clock, 600 MHz, gated from the core clock
[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.025]

# Core clock, 1.2 GHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# Scan shift clock, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# NoC link, west edge
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4 master to the memory controller, notch edges
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite register port on the register clock, south edge
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Core reset, register clock enable and other core-clock ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained workload, one flit per cycle each way
[[goal]]
figure = "bench_request_flits_per_cycle"
min = 0.99

[[goal]]
figure = "bench_response_flits_per_cycle"
min = 0.99

# Uncontended latency, request flit to AXI command and AXI read data to response flit
[[goal]]
figure = "bench_request_latency_cycles"
max = 7

[[goal]]
figure = "bench_response_latency_cycles"
max = 7

# Outline at RTL freeze: the 194.40 um square that bounds the L, from 50% utilization of the L core
[[goal]]
figure = "die_area_um2"
max = 37792
