include = "signoff/athi_ll.limits.toml"
design = "designs/athi_ll.json"
patience = 8

[files]
synth = "build/athi_ll/results/asap7/athi_ll/base/1_2_yosys.v"
odb = "build/athi_ll/results/asap7/athi_ll/base/6_final.odb"
gds = "build/athi_ll/results/asap7/athi_ll/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "athi_port"
lef = "build/athi_port/results/asap7/athi_port/base/athi_port.lef"
gds = "build/athi_port/results/asap7/athi_port/base/6_final.gds"
lib = { slow = "build/athi_port/results/asap7/athi_port/base/athi_port_slow.lib", typical = "build/athi_port/results/asap7/athi_port/base/athi_port_typical.lib", fast = "build/athi_port/results/asap7/athi_port/base/athi_port_fast.lib" }

# the chip's bump sites over the block, 50 um apart, VDD and VSS on alternate columns (specification, "Power grid
# and IR drop")
[power]
# the workload with the register port at its signed-off 10 ns period (the bench runs it at 2.5 ns otherwise)
workload = "test=workload +reg_period_ns=10"
sources.VDD = [["M9", 25.0, 15.0], ["M9", 25.0, 65.0], ["M9", 25.0, 115.0], ["M9", 25.0, 165.0], ["M9", 25.0, 215.0], ["M9", 25.0, 265.0], ["M9", 125.0, 15.0], ["M9", 125.0, 65.0], ["M9", 125.0, 115.0], ["M9", 125.0, 165.0], ["M9", 125.0, 215.0], ["M9", 125.0, 265.0], ["M9", 225.0, 15.0], ["M9", 225.0, 65.0], ["M9", 225.0, 115.0], ["M9", 225.0, 165.0], ["M9", 225.0, 215.0], ["M9", 225.0, 265.0], ["M9", 325.0, 15.0], ["M9", 325.0, 65.0], ["M9", 325.0, 115.0], ["M9", 325.0, 165.0], ["M9", 325.0, 215.0], ["M9", 325.0, 265.0], ["M9", 425.0, 15.0], ["M9", 425.0, 65.0], ["M9", 425.0, 115.0], ["M9", 425.0, 165.0], ["M9", 425.0, 215.0], ["M9", 425.0, 265.0]]
sources.VSS = [["M9", 75.0, 15.0], ["M9", 75.0, 65.0], ["M9", 75.0, 115.0], ["M9", 75.0, 165.0], ["M9", 75.0, 215.0], ["M9", 75.0, 265.0], ["M9", 175.0, 15.0], ["M9", 175.0, 65.0], ["M9", 175.0, 115.0], ["M9", 175.0, 165.0], ["M9", 175.0, 215.0], ["M9", 175.0, 265.0], ["M9", 275.0, 15.0], ["M9", 275.0, 65.0], ["M9", 275.0, 115.0], ["M9", 275.0, 165.0], ["M9", 275.0, 215.0], ["M9", 275.0, 265.0], ["M9", 375.0, 15.0], ["M9", 375.0, 65.0], ["M9", 375.0, 115.0], ["M9", 375.0, 165.0], ["M9", 375.0, 215.0], ["M9", 375.0, 265.0], ["M9", 475.0, 15.0], ["M9", 475.0, 65.0], ["M9", 475.0, 115.0], ["M9", 475.0, 165.0], ["M9", 475.0, 215.0], ["M9", 475.0, 265.0]]

[[mode]]
name = "func"
sdc = ["constraints/athi_ll.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/athi_ll.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# in shift every clock runs at 100 MHz, and the functional budgets stand as they are
[[timing.port]]
name = ["p*_rx_data*", "p*_rx_ctl*"]
modes = ["shift"]
input_ns = [0.813, 0.813]

[[timing.port]]
name = ["p*_tx_data*", "p*_tx_ctl*"]
modes = ["shift"]
output_ns = [0.0, 0.813]

[[timing.port]]
name = ["mesh_inj_*", "mesh_ej_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# clock-domain crossings (specification, "Clock domains and crossings")
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "four-phase handshake of the register port: the request level crosses into core_clk and the acknowledgement back into reg_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_write", "u_reg_port.hold_wdata", "u_reg_port.core_rdata"]
reason = "the register port's address, write flag and write data are held in reg_clk while the request is up and taken in core_clk only once the synchronized request arrives; the read data is held in core_clk and taken in reg_clk only once the synchronized acknowledgement arrives"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_reg_core_reset.stage1", "u_reg_core_reset.stage2", "u_reg_reset.stage1", "u_reg_reset.stage2"]
reason = "reset pins, asserted asynchronously and released through a two-stage synchronizer in each domain of the top"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "p*_tx_rst_n", "p*_rx_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.tx_rst_n", "u_port*.rx_rst_n*"]
reason = "reset pins of the partitions, which assert them asynchronously and release them through their own synchronizers in each domain; the partition's own crossings check holds that structure"

[[allow]]
what = "unread_input"
names = ["mesh_inj_data[124]", "mesh_inj_data[125]", "mesh_inj_data[126]", "mesh_inj_data[127]"]
reason = "the injection queue writes the flit's type, class and network bits itself (class from the injection request that was accepted), so the mesh's copies of bits 127:124 are not read"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit words; bits 1:0 are ignored, as the interface specification states"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop and chains are stitched after placement"

[[coverage.exclude]]
module = "*"
text = ["test_mode ?"]
reason = "test_mode is 0 in functional operation; in test mode these multiplexers pass each reset pin straight to the logic for scan, and the functional bench never raises test_mode"
