# vireo_oqm: the top level, from the specification
kind = "block"
kit = "asap7"
cells = 68000                       # twice the estimate of 34,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                   # the top's share of the 2.5% per rail; the bank takes 1.0%

[routing]
top_layer = "M7"                    # the top routes on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 6.0     # free-index FIFO at full rate
macro_mw.fakeram7_2048x39 = 4.0     # descriptor store, each of four

# Clocks: the first entry that matches a clock binds, so each names its mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8928                  # 1.12 GHz
uncertainty_ns = [0.008, 0.027]     # hold, setup

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 4.0                     # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["cc*"]
modes = ["func"]
input_ns = [0.0, 0.49]              # core-cluster ports
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["wa_*"]
modes = ["func"]
input_ns = [0.0, 0.40]              # work-add
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]             # egress

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 1.6]               # control port, on ctl_clk
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_cycles_per_packet"  # sustained workload, saturating offered load
max = 2.0

[[goal]]
figure = "bench_switches_per_packet"
min = 2.0

[[goal]]
figure = "bench_release_latency_cycles"  # DONE at the head, core port to egress port
max = 12

# Outline at RTL freeze: an L of 520 x 381 um less the packet buffer's notch
# of 155 x 193 um (168,205 um2). die_area_um2 counts the bounding box.
[[goal]]
figure = "die_area_um2"
max = 198120
