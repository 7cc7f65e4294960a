include = "signoff/athi_ll.limits.toml"
design = "designs/athi_ll.json"
patience = 8

[files]
# the present RTL's synthesis (make athi_ll-rtl-synth), which the routed-database ECO brings the database of route 6 to
synth = "build/athi_ll_rtl/results/asap7/athi_ll/base/1_2_yosys.v"
odb = "build/athi_ll/results/asap7/athi_ll/base/6_final.odb"
gds = "build/athi_ll/results/asap7/athi_ll/base/6_final.gds"

# The routed-database ECO (flow/athi_ll/route_eco.tcl) adds cells and rewires logic, the register port's clear
# among it, and keeps the block's pins and outline.
[frozen]
start = "build/athi_ll/results/asap7/athi_ll/base/5_2_route_pre_eco.odb"
keep = ["pins", "pin_order", "outline"]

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

# The chip's bump sites over the block, about 50 um apart, VDD and VSS on alternate columns with a column on each
# edge (specification, "Power grid and IR drop"). Each bump is a 16 um pad on the three M9 straps of its net; the
# sources lines are written by scripts/bump_sites.py.
[power]
# the workload with the register port at its signed-off 10 ns period (the bench runs it at 2.5 ns otherwise)
workload = "test=workload +reg_period_ns=10"
# the traffic phases alone, without the register writes of bring-up
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 2.000, 9.0], ["M9", 2.000, 12.0], ["M9", 2.000, 15.0], ["M9", 2.000, 18.0], ["M9", 2.000, 21.0], ["M9", 8.000, 9.0], ["M9", 8.000, 12.0], ["M9", 8.000, 15.0], ["M9", 8.000, 18.0], ["M9", 8.000, 21.0], ["M9", 14.000, 9.0], ["M9", 14.000, 12.0], ["M9", 14.000, 15.0], ["M9", 14.000, 18.0], ["M9", 14.000, 21.0], ["M9", 2.000, 59.0], ["M9", 2.000, 62.0], ["M9", 2.000, 65.0], ["M9", 2.000, 68.0], ["M9", 2.000, 71.0], ["M9", 8.000, 59.0], ["M9", 8.000, 62.0], ["M9", 8.000, 65.0], ["M9", 8.000, 68.0], ["M9", 8.000, 71.0], ["M9", 14.000, 59.0], ["M9", 14.000, 62.0], ["M9", 14.000, 65.0], ["M9", 14.000, 68.0], ["M9", 14.000, 71.0], ["M9", 2.000, 109.0], ["M9", 2.000, 112.0], ["M9", 2.000, 115.0], ["M9", 2.000, 118.0], ["M9", 2.000, 121.0], ["M9", 8.000, 109.0], ["M9", 8.000, 112.0], ["M9", 8.000, 115.0], ["M9", 8.000, 118.0], ["M9", 8.000, 121.0], ["M9", 14.000, 109.0], ["M9", 14.000, 112.0], ["M9", 14.000, 115.0], ["M9", 14.000, 118.0], ["M9", 14.000, 121.0], ["M9", 2.000, 159.0], ["M9", 2.000, 162.0], ["M9", 2.000, 165.0], ["M9", 2.000, 168.0], ["M9", 2.000, 171.0], ["M9", 8.000, 159.0], ["M9", 8.000, 162.0], ["M9", 8.000, 165.0], ["M9", 8.000, 168.0], ["M9", 8.000, 171.0], ["M9", 14.000, 159.0], ["M9", 14.000, 162.0], ["M9", 14.000, 165.0], ["M9", 14.000, 168.0], ["M9", 14.000, 171.0], ["M9", 2.000, 209.0], ["M9", 2.000, 212.0], ["M9", 2.000, 215.0], ["M9", 2.000, 218.0], ["M9", 2.000, 221.0], ["M9", 8.000, 209.0], ["M9", 8.000, 212.0], ["M9", 8.000, 215.0], ["M9", 8.000, 218.0], ["M9", 8.000, 221.0], ["M9", 14.000, 209.0], ["M9", 14.000, 212.0], ["M9", 14.000, 215.0], ["M9", 14.000, 218.0], ["M9", 14.000, 221.0], ["M9", 2.000, 259.0], ["M9", 2.000, 262.0], ["M9", 2.000, 265.0], ["M9", 2.000, 268.0], ["M9", 2.000, 271.0], ["M9", 8.000, 259.0], ["M9", 8.000, 262.0], ["M9", 8.000, 265.0], ["M9", 8.000, 268.0], ["M9", 8.000, 271.0], ["M9", 14.000, 259.0], ["M9", 14.000, 262.0], ["M9", 14.000, 265.0], ["M9", 14.000, 268.0], ["M9", 14.000, 271.0], ["M9", 95.827, 9.0], ["M9", 95.827, 12.0], ["M9", 95.827, 15.0], ["M9", 95.827, 18.0], ["M9", 95.827, 21.0], ["M9", 101.827, 9.0], ["M9", 101.827, 12.0], ["M9", 101.827, 15.0], ["M9", 101.827, 18.0], ["M9", 101.827, 21.0], ["M9", 107.827, 9.0], ["M9", 107.827, 12.0], ["M9", 107.827, 15.0], ["M9", 107.827, 18.0], ["M9", 107.827, 21.0], ["M9", 95.827, 59.0], ["M9", 95.827, 62.0], ["M9", 95.827, 65.0], ["M9", 95.827, 68.0], ["M9", 95.827, 71.0], ["M9", 101.827, 59.0], ["M9", 101.827, 62.0], ["M9", 101.827, 65.0], ["M9", 101.827, 68.0], ["M9", 101.827, 71.0], ["M9", 107.827, 59.0], ["M9", 107.827, 62.0], ["M9", 107.827, 65.0], ["M9", 107.827, 68.0], ["M9", 107.827, 71.0], ["M9", 95.827, 109.0], ["M9", 95.827, 112.0], ["M9", 95.827, 115.0], ["M9", 95.827, 118.0], ["M9", 95.827, 121.0], ["M9", 101.827, 109.0], ["M9", 101.827, 112.0], ["M9", 101.827, 115.0], ["M9", 101.827, 118.0], ["M9", 101.827, 121.0], ["M9", 107.827, 109.0], ["M9", 107.827, 112.0], ["M9", 107.827, 115.0], ["M9", 107.827, 118.0], ["M9", 107.827, 121.0], ["M9", 95.827, 159.0], ["M9", 95.827, 162.0], ["M9", 95.827, 165.0], ["M9", 95.827, 168.0], ["M9", 95.827, 171.0], ["M9", 101.827, 159.0], ["M9", 101.827, 162.0], ["M9", 101.827, 165.0], ["M9", 101.827, 168.0], ["M9", 101.827, 171.0], ["M9", 107.827, 159.0], ["M9", 107.827, 162.0], ["M9", 107.827, 165.0], ["M9", 107.827, 168.0], ["M9", 107.827, 171.0], ["M9", 95.827, 209.0], ["M9", 95.827, 212.0], ["M9", 95.827, 215.0], ["M9", 95.827, 218.0], ["M9", 95.827, 221.0], ["M9", 101.827, 209.0], ["M9", 101.827, 212.0], ["M9", 101.827, 215.0], ["M9", 101.827, 218.0], ["M9", 101.827, 221.0], ["M9", 107.827, 209.0], ["M9", 107.827, 212.0], ["M9", 107.827, 215.0], ["M9", 107.827, 218.0], ["M9", 107.827, 221.0], ["M9", 95.827, 259.0], ["M9", 95.827, 262.0], ["M9", 95.827, 265.0], ["M9", 95.827, 268.0], ["M9", 95.827, 271.0], ["M9", 101.827, 259.0], ["M9", 101.827, 262.0], ["M9", 101.827, 265.0], ["M9", 101.827, 268.0], ["M9", 101.827, 271.0], ["M9", 107.827, 259.0], ["M9", 107.827, 262.0], ["M9", 107.827, 265.0], ["M9", 107.827, 268.0], ["M9", 107.827, 271.0], ["M9", 189.654, 9.0], ["M9", 189.654, 12.0], ["M9", 189.654, 15.0], ["M9", 189.654, 18.0], ["M9", 189.654, 21.0], ["M9", 195.654, 9.0], ["M9", 195.654, 12.0], ["M9", 195.654, 15.0], ["M9", 195.654, 18.0], ["M9", 195.654, 21.0], ["M9", 201.654, 9.0], ["M9", 201.654, 12.0], ["M9", 201.654, 15.0], ["M9", 201.654, 18.0], ["M9", 201.654, 21.0], ["M9", 189.654, 59.0], ["M9", 189.654, 62.0], ["M9", 189.654, 65.0], ["M9", 189.654, 68.0], ["M9", 189.654, 71.0], ["M9", 195.654, 59.0], ["M9", 195.654, 62.0], ["M9", 195.654, 65.0], ["M9", 195.654, 68.0], ["M9", 195.654, 71.0], ["M9", 201.654, 59.0], ["M9", 201.654, 62.0], ["M9", 201.654, 65.0], ["M9", 201.654, 68.0], ["M9", 201.654, 71.0], ["M9", 189.654, 109.0], ["M9", 189.654, 112.0], ["M9", 189.654, 115.0], ["M9", 189.654, 118.0], ["M9", 189.654, 121.0], ["M9", 195.654, 109.0], ["M9", 195.654, 112.0], ["M9", 195.654, 115.0], ["M9", 195.654, 118.0], ["M9", 195.654, 121.0], ["M9", 201.654, 109.0], ["M9", 201.654, 112.0], ["M9", 201.654, 115.0], ["M9", 201.654, 118.0], ["M9", 201.654, 121.0], ["M9", 189.654, 159.0], ["M9", 189.654, 162.0], ["M9", 189.654, 165.0], ["M9", 189.654, 168.0], ["M9", 189.654, 171.0], ["M9", 195.654, 159.0], ["M9", 195.654, 162.0], ["M9", 195.654, 165.0], ["M9", 195.654, 168.0], ["M9", 195.654, 171.0], ["M9", 201.654, 159.0], ["M9", 201.654, 162.0], ["M9", 201.654, 165.0], ["M9", 201.654, 168.0], ["M9", 201.654, 171.0], ["M9", 189.654, 209.0], ["M9", 189.654, 212.0], ["M9", 189.654, 215.0], ["M9", 189.654, 218.0], ["M9", 189.654, 221.0], ["M9", 195.654, 209.0], ["M9", 195.654, 212.0], ["M9", 195.654, 215.0], ["M9", 195.654, 218.0], ["M9", 195.654, 221.0], ["M9", 201.654, 209.0], ["M9", 201.654, 212.0], ["M9", 201.654, 215.0], ["M9", 201.654, 218.0], ["M9", 201.654, 221.0], ["M9", 189.654, 259.0], ["M9", 189.654, 262.0], ["M9", 189.654, 265.0], ["M9", 189.654, 268.0], ["M9", 189.654, 271.0], ["M9", 195.654, 259.0], ["M9", 195.654, 262.0], ["M9", 195.654, 265.0], ["M9", 195.654, 268.0], ["M9", 195.654, 271.0], ["M9", 201.654, 259.0], ["M9", 201.654, 262.0], ["M9", 201.654, 265.0], ["M9", 201.654, 268.0], ["M9", 201.654, 271.0], ["M9", 283.482, 9.0], ["M9", 283.482, 12.0], ["M9", 283.482, 15.0], ["M9", 283.482, 18.0], ["M9", 283.482, 21.0], ["M9", 289.482, 9.0], ["M9", 289.482, 12.0], ["M9", 289.482, 15.0], ["M9", 289.482, 18.0], ["M9", 289.482, 21.0], ["M9", 295.482, 9.0], ["M9", 295.482, 12.0], ["M9", 295.482, 15.0], ["M9", 295.482, 18.0], ["M9", 295.482, 21.0], ["M9", 283.482, 59.0], ["M9", 283.482, 62.0], ["M9", 283.482, 65.0], ["M9", 283.482, 68.0], ["M9", 283.482, 71.0], ["M9", 289.482, 59.0], ["M9", 289.482, 62.0], ["M9", 289.482, 65.0], ["M9", 289.482, 68.0], ["M9", 289.482, 71.0], ["M9", 295.482, 59.0], ["M9", 295.482, 62.0], ["M9", 295.482, 65.0], ["M9", 295.482, 68.0], ["M9", 295.482, 71.0], ["M9", 283.482, 109.0], ["M9", 283.482, 112.0], ["M9", 283.482, 115.0], ["M9", 283.482, 118.0], ["M9", 283.482, 121.0], ["M9", 289.482, 109.0], ["M9", 289.482, 112.0], ["M9", 289.482, 115.0], ["M9", 289.482, 118.0], ["M9", 289.482, 121.0], ["M9", 295.482, 109.0], ["M9", 295.482, 112.0], ["M9", 295.482, 115.0], ["M9", 295.482, 118.0], ["M9", 295.482, 121.0], ["M9", 283.482, 159.0], ["M9", 283.482, 162.0], ["M9", 283.482, 165.0], ["M9", 283.482, 168.0], ["M9", 283.482, 171.0], ["M9", 289.482, 159.0], ["M9", 289.482, 162.0], ["M9", 289.482, 165.0], ["M9", 289.482, 168.0], ["M9", 289.482, 171.0], ["M9", 295.482, 159.0], ["M9", 295.482, 162.0], ["M9", 295.482, 165.0], ["M9", 295.482, 168.0], ["M9", 295.482, 171.0], ["M9", 283.482, 209.0], ["M9", 283.482, 212.0], ["M9", 283.482, 215.0], ["M9", 283.482, 218.0], ["M9", 283.482, 221.0], ["M9", 289.482, 209.0], ["M9", 289.482, 212.0], ["M9", 289.482, 215.0], ["M9", 289.482, 218.0], ["M9", 289.482, 221.0], ["M9", 295.482, 209.0], ["M9", 295.482, 212.0], ["M9", 295.482, 215.0], ["M9", 295.482, 218.0], ["M9", 295.482, 221.0], ["M9", 283.482, 259.0], ["M9", 283.482, 262.0], ["M9", 283.482, 265.0], ["M9", 283.482, 268.0], ["M9", 283.482, 271.0], ["M9", 289.482, 259.0], ["M9", 289.482, 262.0], ["M9", 289.482, 265.0], ["M9", 289.482, 268.0], ["M9", 289.482, 271.0], ["M9", 295.482, 259.0], ["M9", 295.482, 262.0], ["M9", 295.482, 265.0], ["M9", 295.482, 268.0], ["M9", 295.482, 271.0], ["M9", 377.309, 9.0], ["M9", 377.309, 12.0], ["M9", 377.309, 15.0], ["M9", 377.309, 18.0], ["M9", 377.309, 21.0], ["M9", 383.309, 9.0], ["M9", 383.309, 12.0], ["M9", 383.309, 15.0], ["M9", 383.309, 18.0], ["M9", 383.309, 21.0], ["M9", 389.309, 9.0], ["M9", 389.309, 12.0], ["M9", 389.309, 15.0], ["M9", 389.309, 18.0], ["M9", 389.309, 21.0], ["M9", 377.309, 59.0], ["M9", 377.309, 62.0], ["M9", 377.309, 65.0], ["M9", 377.309, 68.0], ["M9", 377.309, 71.0], ["M9", 383.309, 59.0], ["M9", 383.309, 62.0], ["M9", 383.309, 65.0], ["M9", 383.309, 68.0], ["M9", 383.309, 71.0], ["M9", 389.309, 59.0], ["M9", 389.309, 62.0], ["M9", 389.309, 65.0], ["M9", 389.309, 68.0], ["M9", 389.309, 71.0], ["M9", 377.309, 109.0], ["M9", 377.309, 112.0], ["M9", 377.309, 115.0], ["M9", 377.309, 118.0], ["M9", 377.309, 121.0], ["M9", 383.309, 109.0], ["M9", 383.309, 112.0], ["M9", 383.309, 115.0], ["M9", 383.309, 118.0], ["M9", 383.309, 121.0], ["M9", 389.309, 109.0], ["M9", 389.309, 112.0], ["M9", 389.309, 115.0], ["M9", 389.309, 118.0], ["M9", 389.309, 121.0], ["M9", 377.309, 159.0], ["M9", 377.309, 162.0], ["M9", 377.309, 165.0], ["M9", 377.309, 168.0], ["M9", 377.309, 171.0], ["M9", 383.309, 159.0], ["M9", 383.309, 162.0], ["M9", 383.309, 165.0], ["M9", 383.309, 168.0], ["M9", 383.309, 171.0], ["M9", 389.309, 159.0], ["M9", 389.309, 162.0], ["M9", 389.309, 165.0], ["M9", 389.309, 168.0], ["M9", 389.309, 171.0], ["M9", 377.309, 209.0], ["M9", 377.309, 212.0], ["M9", 377.309, 215.0], ["M9", 377.309, 218.0], ["M9", 377.309, 221.0], ["M9", 383.309, 209.0], ["M9", 383.309, 212.0], ["M9", 383.309, 215.0], ["M9", 383.309, 218.0], ["M9", 383.309, 221.0], ["M9", 389.309, 209.0], ["M9", 389.309, 212.0], ["M9", 389.309, 215.0], ["M9", 389.309, 218.0], ["M9", 389.309, 221.0], ["M9", 377.309, 259.0], ["M9", 377.309, 262.0], ["M9", 377.309, 265.0], ["M9", 377.309, 268.0], ["M9", 377.309, 271.0], ["M9", 383.309, 259.0], ["M9", 383.309, 262.0], ["M9", 383.309, 265.0], ["M9", 383.309, 268.0], ["M9", 383.309, 271.0], ["M9", 389.309, 259.0], ["M9", 389.309, 262.0], ["M9", 389.309, 265.0], ["M9", 389.309, 268.0], ["M9", 389.309, 271.0], ["M9", 471.136, 9.0], ["M9", 471.136, 12.0], ["M9", 471.136, 15.0], ["M9", 471.136, 18.0], ["M9", 471.136, 21.0], ["M9", 477.136, 9.0], ["M9", 477.136, 12.0], ["M9", 477.136, 15.0], ["M9", 477.136, 18.0], ["M9", 477.136, 21.0], ["M9", 483.136, 9.0], ["M9", 483.136, 12.0], ["M9", 483.136, 15.0], ["M9", 483.136, 18.0], ["M9", 483.136, 21.0], ["M9", 471.136, 59.0], ["M9", 471.136, 62.0], ["M9", 471.136, 65.0], ["M9", 471.136, 68.0], ["M9", 471.136, 71.0], ["M9", 477.136, 59.0], ["M9", 477.136, 62.0], ["M9", 477.136, 65.0], ["M9", 477.136, 68.0], ["M9", 477.136, 71.0], ["M9", 483.136, 59.0], ["M9", 483.136, 62.0], ["M9", 483.136, 65.0], ["M9", 483.136, 68.0], ["M9", 483.136, 71.0], ["M9", 471.136, 109.0], ["M9", 471.136, 112.0], ["M9", 471.136, 115.0], ["M9", 471.136, 118.0], ["M9", 471.136, 121.0], ["M9", 477.136, 109.0], ["M9", 477.136, 112.0], ["M9", 477.136, 115.0], ["M9", 477.136, 118.0], ["M9", 477.136, 121.0], ["M9", 483.136, 109.0], ["M9", 483.136, 112.0], ["M9", 483.136, 115.0], ["M9", 483.136, 118.0], ["M9", 483.136, 121.0], ["M9", 471.136, 159.0], ["M9", 471.136, 162.0], ["M9", 471.136, 165.0], ["M9", 471.136, 168.0], ["M9", 471.136, 171.0], ["M9", 477.136, 159.0], ["M9", 477.136, 162.0], ["M9", 477.136, 165.0], ["M9", 477.136, 168.0], ["M9", 477.136, 171.0], ["M9", 483.136, 159.0], ["M9", 483.136, 162.0], ["M9", 483.136, 165.0], ["M9", 483.136, 168.0], ["M9", 483.136, 171.0], ["M9", 471.136, 209.0], ["M9", 471.136, 212.0], ["M9", 471.136, 215.0], ["M9", 471.136, 218.0], ["M9", 471.136, 221.0], ["M9", 477.136, 209.0], ["M9", 477.136, 212.0], ["M9", 477.136, 215.0], ["M9", 477.136, 218.0], ["M9", 477.136, 221.0], ["M9", 483.136, 209.0], ["M9", 483.136, 212.0], ["M9", 483.136, 215.0], ["M9", 483.136, 218.0], ["M9", 483.136, 221.0], ["M9", 471.136, 259.0], ["M9", 471.136, 262.0], ["M9", 471.136, 265.0], ["M9", 471.136, 268.0], ["M9", 471.136, 271.0], ["M9", 477.136, 259.0], ["M9", 477.136, 262.0], ["M9", 477.136, 265.0], ["M9", 477.136, 268.0], ["M9", 477.136, 271.0], ["M9", 483.136, 259.0], ["M9", 483.136, 262.0], ["M9", 483.136, 265.0], ["M9", 483.136, 268.0], ["M9", 483.136, 271.0]]
sources.VSS = [["M9", 48.914, 9.0], ["M9", 48.914, 12.0], ["M9", 48.914, 15.0], ["M9", 48.914, 18.0], ["M9", 48.914, 21.0], ["M9", 54.914, 9.0], ["M9", 54.914, 12.0], ["M9", 54.914, 15.0], ["M9", 54.914, 18.0], ["M9", 54.914, 21.0], ["M9", 60.914, 9.0], ["M9", 60.914, 12.0], ["M9", 60.914, 15.0], ["M9", 60.914, 18.0], ["M9", 60.914, 21.0], ["M9", 48.914, 59.0], ["M9", 48.914, 62.0], ["M9", 48.914, 65.0], ["M9", 48.914, 68.0], ["M9", 48.914, 71.0], ["M9", 54.914, 59.0], ["M9", 54.914, 62.0], ["M9", 54.914, 65.0], ["M9", 54.914, 68.0], ["M9", 54.914, 71.0], ["M9", 60.914, 59.0], ["M9", 60.914, 62.0], ["M9", 60.914, 65.0], ["M9", 60.914, 68.0], ["M9", 60.914, 71.0], ["M9", 48.914, 109.0], ["M9", 48.914, 112.0], ["M9", 48.914, 115.0], ["M9", 48.914, 118.0], ["M9", 48.914, 121.0], ["M9", 54.914, 109.0], ["M9", 54.914, 112.0], ["M9", 54.914, 115.0], ["M9", 54.914, 118.0], ["M9", 54.914, 121.0], ["M9", 60.914, 109.0], ["M9", 60.914, 112.0], ["M9", 60.914, 115.0], ["M9", 60.914, 118.0], ["M9", 60.914, 121.0], ["M9", 48.914, 159.0], ["M9", 48.914, 162.0], ["M9", 48.914, 165.0], ["M9", 48.914, 168.0], ["M9", 48.914, 171.0], ["M9", 54.914, 159.0], ["M9", 54.914, 162.0], ["M9", 54.914, 165.0], ["M9", 54.914, 168.0], ["M9", 54.914, 171.0], ["M9", 60.914, 159.0], ["M9", 60.914, 162.0], ["M9", 60.914, 165.0], ["M9", 60.914, 168.0], ["M9", 60.914, 171.0], ["M9", 48.914, 209.0], ["M9", 48.914, 212.0], ["M9", 48.914, 215.0], ["M9", 48.914, 218.0], ["M9", 48.914, 221.0], ["M9", 54.914, 209.0], ["M9", 54.914, 212.0], ["M9", 54.914, 215.0], ["M9", 54.914, 218.0], ["M9", 54.914, 221.0], ["M9", 60.914, 209.0], ["M9", 60.914, 212.0], ["M9", 60.914, 215.0], ["M9", 60.914, 218.0], ["M9", 60.914, 221.0], ["M9", 48.914, 259.0], ["M9", 48.914, 262.0], ["M9", 48.914, 265.0], ["M9", 48.914, 268.0], ["M9", 48.914, 271.0], ["M9", 54.914, 259.0], ["M9", 54.914, 262.0], ["M9", 54.914, 265.0], ["M9", 54.914, 268.0], ["M9", 54.914, 271.0], ["M9", 60.914, 259.0], ["M9", 60.914, 262.0], ["M9", 60.914, 265.0], ["M9", 60.914, 268.0], ["M9", 60.914, 271.0], ["M9", 142.741, 9.0], ["M9", 142.741, 12.0], ["M9", 142.741, 15.0], ["M9", 142.741, 18.0], ["M9", 142.741, 21.0], ["M9", 148.741, 9.0], ["M9", 148.741, 12.0], ["M9", 148.741, 15.0], ["M9", 148.741, 18.0], ["M9", 148.741, 21.0], ["M9", 154.741, 9.0], ["M9", 154.741, 12.0], ["M9", 154.741, 15.0], ["M9", 154.741, 18.0], ["M9", 154.741, 21.0], ["M9", 142.741, 59.0], ["M9", 142.741, 62.0], ["M9", 142.741, 65.0], ["M9", 142.741, 68.0], ["M9", 142.741, 71.0], ["M9", 148.741, 59.0], ["M9", 148.741, 62.0], ["M9", 148.741, 65.0], ["M9", 148.741, 68.0], ["M9", 148.741, 71.0], ["M9", 154.741, 59.0], ["M9", 154.741, 62.0], ["M9", 154.741, 65.0], ["M9", 154.741, 68.0], ["M9", 154.741, 71.0], ["M9", 142.741, 109.0], ["M9", 142.741, 112.0], ["M9", 142.741, 115.0], ["M9", 142.741, 118.0], ["M9", 142.741, 121.0], ["M9", 148.741, 109.0], ["M9", 148.741, 112.0], ["M9", 148.741, 115.0], ["M9", 148.741, 118.0], ["M9", 148.741, 121.0], ["M9", 154.741, 109.0], ["M9", 154.741, 112.0], ["M9", 154.741, 115.0], ["M9", 154.741, 118.0], ["M9", 154.741, 121.0], ["M9", 142.741, 159.0], ["M9", 142.741, 162.0], ["M9", 142.741, 165.0], ["M9", 142.741, 168.0], ["M9", 142.741, 171.0], ["M9", 148.741, 159.0], ["M9", 148.741, 162.0], ["M9", 148.741, 165.0], ["M9", 148.741, 168.0], ["M9", 148.741, 171.0], ["M9", 154.741, 159.0], ["M9", 154.741, 162.0], ["M9", 154.741, 165.0], ["M9", 154.741, 168.0], ["M9", 154.741, 171.0], ["M9", 142.741, 209.0], ["M9", 142.741, 212.0], ["M9", 142.741, 215.0], ["M9", 142.741, 218.0], ["M9", 142.741, 221.0], ["M9", 148.741, 209.0], ["M9", 148.741, 212.0], ["M9", 148.741, 215.0], ["M9", 148.741, 218.0], ["M9", 148.741, 221.0], ["M9", 154.741, 209.0], ["M9", 154.741, 212.0], ["M9", 154.741, 215.0], ["M9", 154.741, 218.0], ["M9", 154.741, 221.0], ["M9", 142.741, 259.0], ["M9", 142.741, 262.0], ["M9", 142.741, 265.0], ["M9", 142.741, 268.0], ["M9", 142.741, 271.0], ["M9", 148.741, 259.0], ["M9", 148.741, 262.0], ["M9", 148.741, 265.0], ["M9", 148.741, 268.0], ["M9", 148.741, 271.0], ["M9", 154.741, 259.0], ["M9", 154.741, 262.0], ["M9", 154.741, 265.0], ["M9", 154.741, 268.0], ["M9", 154.741, 271.0], ["M9", 236.568, 9.0], ["M9", 236.568, 12.0], ["M9", 236.568, 15.0], ["M9", 236.568, 18.0], ["M9", 236.568, 21.0], ["M9", 242.568, 9.0], ["M9", 242.568, 12.0], ["M9", 242.568, 15.0], ["M9", 242.568, 18.0], ["M9", 242.568, 21.0], ["M9", 248.568, 9.0], ["M9", 248.568, 12.0], ["M9", 248.568, 15.0], ["M9", 248.568, 18.0], ["M9", 248.568, 21.0], ["M9", 236.568, 59.0], ["M9", 236.568, 62.0], ["M9", 236.568, 65.0], ["M9", 236.568, 68.0], ["M9", 236.568, 71.0], ["M9", 242.568, 59.0], ["M9", 242.568, 62.0], ["M9", 242.568, 65.0], ["M9", 242.568, 68.0], ["M9", 242.568, 71.0], ["M9", 248.568, 59.0], ["M9", 248.568, 62.0], ["M9", 248.568, 65.0], ["M9", 248.568, 68.0], ["M9", 248.568, 71.0], ["M9", 236.568, 109.0], ["M9", 236.568, 112.0], ["M9", 236.568, 115.0], ["M9", 236.568, 118.0], ["M9", 236.568, 121.0], ["M9", 242.568, 109.0], ["M9", 242.568, 112.0], ["M9", 242.568, 115.0], ["M9", 242.568, 118.0], ["M9", 242.568, 121.0], ["M9", 248.568, 109.0], ["M9", 248.568, 112.0], ["M9", 248.568, 115.0], ["M9", 248.568, 118.0], ["M9", 248.568, 121.0], ["M9", 236.568, 159.0], ["M9", 236.568, 162.0], ["M9", 236.568, 165.0], ["M9", 236.568, 168.0], ["M9", 236.568, 171.0], ["M9", 242.568, 159.0], ["M9", 242.568, 162.0], ["M9", 242.568, 165.0], ["M9", 242.568, 168.0], ["M9", 242.568, 171.0], ["M9", 248.568, 159.0], ["M9", 248.568, 162.0], ["M9", 248.568, 165.0], ["M9", 248.568, 168.0], ["M9", 248.568, 171.0], ["M9", 236.568, 209.0], ["M9", 236.568, 212.0], ["M9", 236.568, 215.0], ["M9", 236.568, 218.0], ["M9", 236.568, 221.0], ["M9", 242.568, 209.0], ["M9", 242.568, 212.0], ["M9", 242.568, 215.0], ["M9", 242.568, 218.0], ["M9", 242.568, 221.0], ["M9", 248.568, 209.0], ["M9", 248.568, 212.0], ["M9", 248.568, 215.0], ["M9", 248.568, 218.0], ["M9", 248.568, 221.0], ["M9", 236.568, 259.0], ["M9", 236.568, 262.0], ["M9", 236.568, 265.0], ["M9", 236.568, 268.0], ["M9", 236.568, 271.0], ["M9", 242.568, 259.0], ["M9", 242.568, 262.0], ["M9", 242.568, 265.0], ["M9", 242.568, 268.0], ["M9", 242.568, 271.0], ["M9", 248.568, 259.0], ["M9", 248.568, 262.0], ["M9", 248.568, 265.0], ["M9", 248.568, 268.0], ["M9", 248.568, 271.0], ["M9", 330.395, 9.0], ["M9", 330.395, 12.0], ["M9", 330.395, 15.0], ["M9", 330.395, 18.0], ["M9", 330.395, 21.0], ["M9", 336.395, 9.0], ["M9", 336.395, 12.0], ["M9", 336.395, 15.0], ["M9", 336.395, 18.0], ["M9", 336.395, 21.0], ["M9", 342.395, 9.0], ["M9", 342.395, 12.0], ["M9", 342.395, 15.0], ["M9", 342.395, 18.0], ["M9", 342.395, 21.0], ["M9", 330.395, 59.0], ["M9", 330.395, 62.0], ["M9", 330.395, 65.0], ["M9", 330.395, 68.0], ["M9", 330.395, 71.0], ["M9", 336.395, 59.0], ["M9", 336.395, 62.0], ["M9", 336.395, 65.0], ["M9", 336.395, 68.0], ["M9", 336.395, 71.0], ["M9", 342.395, 59.0], ["M9", 342.395, 62.0], ["M9", 342.395, 65.0], ["M9", 342.395, 68.0], ["M9", 342.395, 71.0], ["M9", 330.395, 109.0], ["M9", 330.395, 112.0], ["M9", 330.395, 115.0], ["M9", 330.395, 118.0], ["M9", 330.395, 121.0], ["M9", 336.395, 109.0], ["M9", 336.395, 112.0], ["M9", 336.395, 115.0], ["M9", 336.395, 118.0], ["M9", 336.395, 121.0], ["M9", 342.395, 109.0], ["M9", 342.395, 112.0], ["M9", 342.395, 115.0], ["M9", 342.395, 118.0], ["M9", 342.395, 121.0], ["M9", 330.395, 159.0], ["M9", 330.395, 162.0], ["M9", 330.395, 165.0], ["M9", 330.395, 168.0], ["M9", 330.395, 171.0], ["M9", 336.395, 159.0], ["M9", 336.395, 162.0], ["M9", 336.395, 165.0], ["M9", 336.395, 168.0], ["M9", 336.395, 171.0], ["M9", 342.395, 159.0], ["M9", 342.395, 162.0], ["M9", 342.395, 165.0], ["M9", 342.395, 168.0], ["M9", 342.395, 171.0], ["M9", 330.395, 209.0], ["M9", 330.395, 212.0], ["M9", 330.395, 215.0], ["M9", 330.395, 218.0], ["M9", 330.395, 221.0], ["M9", 336.395, 209.0], ["M9", 336.395, 212.0], ["M9", 336.395, 215.0], ["M9", 336.395, 218.0], ["M9", 336.395, 221.0], ["M9", 342.395, 209.0], ["M9", 342.395, 212.0], ["M9", 342.395, 215.0], ["M9", 342.395, 218.0], ["M9", 342.395, 221.0], ["M9", 330.395, 259.0], ["M9", 330.395, 262.0], ["M9", 330.395, 265.0], ["M9", 330.395, 268.0], ["M9", 330.395, 271.0], ["M9", 336.395, 259.0], ["M9", 336.395, 262.0], ["M9", 336.395, 265.0], ["M9", 336.395, 268.0], ["M9", 336.395, 271.0], ["M9", 342.395, 259.0], ["M9", 342.395, 262.0], ["M9", 342.395, 265.0], ["M9", 342.395, 268.0], ["M9", 342.395, 271.0], ["M9", 424.222, 9.0], ["M9", 424.222, 12.0], ["M9", 424.222, 15.0], ["M9", 424.222, 18.0], ["M9", 424.222, 21.0], ["M9", 430.222, 9.0], ["M9", 430.222, 12.0], ["M9", 430.222, 15.0], ["M9", 430.222, 18.0], ["M9", 430.222, 21.0], ["M9", 436.222, 9.0], ["M9", 436.222, 12.0], ["M9", 436.222, 15.0], ["M9", 436.222, 18.0], ["M9", 436.222, 21.0], ["M9", 424.222, 59.0], ["M9", 424.222, 62.0], ["M9", 424.222, 65.0], ["M9", 424.222, 68.0], ["M9", 424.222, 71.0], ["M9", 430.222, 59.0], ["M9", 430.222, 62.0], ["M9", 430.222, 65.0], ["M9", 430.222, 68.0], ["M9", 430.222, 71.0], ["M9", 436.222, 59.0], ["M9", 436.222, 62.0], ["M9", 436.222, 65.0], ["M9", 436.222, 68.0], ["M9", 436.222, 71.0], ["M9", 424.222, 109.0], ["M9", 424.222, 112.0], ["M9", 424.222, 115.0], ["M9", 424.222, 118.0], ["M9", 424.222, 121.0], ["M9", 430.222, 109.0], ["M9", 430.222, 112.0], ["M9", 430.222, 115.0], ["M9", 430.222, 118.0], ["M9", 430.222, 121.0], ["M9", 436.222, 109.0], ["M9", 436.222, 112.0], ["M9", 436.222, 115.0], ["M9", 436.222, 118.0], ["M9", 436.222, 121.0], ["M9", 424.222, 159.0], ["M9", 424.222, 162.0], ["M9", 424.222, 165.0], ["M9", 424.222, 168.0], ["M9", 424.222, 171.0], ["M9", 430.222, 159.0], ["M9", 430.222, 162.0], ["M9", 430.222, 165.0], ["M9", 430.222, 168.0], ["M9", 430.222, 171.0], ["M9", 436.222, 159.0], ["M9", 436.222, 162.0], ["M9", 436.222, 165.0], ["M9", 436.222, 168.0], ["M9", 436.222, 171.0], ["M9", 424.222, 209.0], ["M9", 424.222, 212.0], ["M9", 424.222, 215.0], ["M9", 424.222, 218.0], ["M9", 424.222, 221.0], ["M9", 430.222, 209.0], ["M9", 430.222, 212.0], ["M9", 430.222, 215.0], ["M9", 430.222, 218.0], ["M9", 430.222, 221.0], ["M9", 436.222, 209.0], ["M9", 436.222, 212.0], ["M9", 436.222, 215.0], ["M9", 436.222, 218.0], ["M9", 436.222, 221.0], ["M9", 424.222, 259.0], ["M9", 424.222, 262.0], ["M9", 424.222, 265.0], ["M9", 424.222, 268.0], ["M9", 424.222, 271.0], ["M9", 430.222, 259.0], ["M9", 430.222, 262.0], ["M9", 430.222, 265.0], ["M9", 430.222, 268.0], ["M9", 430.222, 271.0], ["M9", 436.222, 259.0], ["M9", 436.222, 262.0], ["M9", 436.222, 265.0], ["M9", 436.222, 268.0], ["M9", 436.222, 271.0]]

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

# an injection region one flit short, which the blocking run must find
[[fault]]
patch = "tests/faults/inject_ready_62.patch"
fails = "bench"

# an ejection region one flit short, which the blocking run must find
[[fault]]
patch = "tests/faults/eject_space_63.patch"
fails = "bench"

# transmit staging one flit short, which the replay run must find
[[fault]]
patch = "tests/faults/staging_7.patch"
fails = "bench"
