# Onawa-PIC limits from the specification

kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken at 4 mW for IR drop
[power.macro_mw]
fakeram_256x128 = 4.0

# functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# segment input and its ready
[[timing.port]]
name = "s_seg_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# termination notice
[[timing.port]]
name = "m_term_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# status counters, read by the sampler side
[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# pixel stream and pixel ready
[[timing.port]]
name = "m_pix_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# two segments per cycle while pixel ready is high
[[goal]]
figure = "bench_segments_per_cycle"
min = 2.0

# termination notice within 24 cycles of the segment's beat
[[goal]]
figure = "bench_notice_latency_cycles"
max = 24

# outline fixed at RTL freeze: a 366.12 x 122.04 um die, 3:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 44680
max = 44682
