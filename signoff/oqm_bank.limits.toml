# oqm_bank: the order-list bank partition, from the specification
kind = "block"
kit = "asap7"
cells = 140000                      # twice the estimate of 70,000 cells per bank

[limits]
ir_drop_pct = 1.0                   # the bank's share of the 2.5% per rail; the top takes 1.5%

[routing]
top_layer = "M5"                    # partitions route on M1 to M5
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.0       # tag table, each of four
macro_mw.fakeram7_256x32 = 1.2      # link table, each of four

# Clocks: the first entry that matches a clock binds, so each names its mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8928                  # 1.12 GHz
uncertainty_ns = [0.008, 0.027]     # hold, setup

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 162 x 162 um, from 64% utilization
[[goal]]
figure = "die_area_um2"
max = 26244
