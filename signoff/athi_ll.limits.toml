kind = "block"
kit = "asap7"
cells = 36000

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "p*_rx_lclk*"
modes = ["func"]
period_ns = 1.2497
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "p*_tx_pclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["p*_rx_data*", "p*_rx_ctl*"]
modes = ["func"]
input_ns = [0.813, 0.813]
against = "pin"

[[timing.port]]
name = ["p*_tx_data*", "p*_tx_ctl*"]
modes = ["func"]
output_ns = [0.0, 0.813]
against = "pin"

[[timing.port]]
name = ["mesh_inj_*", "mesh_ej_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_port_flits_per_kcycle"
min = 780

[[goal]]
figure = "bench_passthrough_ns"
max = 26.0

[[goal]]
figure = "die_area_um2"
max = 135310
