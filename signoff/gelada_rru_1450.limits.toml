# Gelada-RRU: the specification's limits for the flat block at its 1.45 GHz speed grade
kind = "block"
kit = "asap7"
cells = 156000                     # ceiling: twice the planned 78,000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.689               # crossings and asynchronous inputs

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.689                  # 1.45 GHz speed grade
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0                   # 100 MHz APB
uncertainty_ns = [0.010, 0.025]

# Drivers and loads, every mode
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["s_req_*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["m_res_*", "m_exc_*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Port budgets, functional mode
[[timing.port]]
name = ["s_req_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["m_res_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["m_exc_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Port budgets, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.69   # 2.5 mW at 1.35 GHz, scaled with frequency
macro_mw.fakeram_256x64 = 1.62    # 1.5 mW at 1.35 GHz, scaled with frequency
macro_mw.fakeregfile_128x64 = 1.62 # 1.5 mW at 1.35 GHz, scaled with frequency

[[goal]]
figure = "bench_requests_per_kcycle"   # workload averaging two passes a request
min = 880

[[goal]]
figure = "bench_direct_hit_cycles"     # without contention
max = 40

[[goal]]
figure = "bench_four_pass_cycles"      # the reorder buffer must cover it
max = 128

[[goal]]
figure = "die_area_um2"                # 340.254 x 186.300 um outline, 63% utilization when placed
max = 63390
