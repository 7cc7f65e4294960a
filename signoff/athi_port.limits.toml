kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_lclk*"
modes = ["func"]
period_ns = 1.2497
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "tx_pclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "die_area_um2"
max = 10554
