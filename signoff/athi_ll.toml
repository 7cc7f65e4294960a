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

# The chip's bump sites over the block, 50 um apart, VDD and VSS on alternate columns (specification, "Power grid
# and IR drop"). Each bump is a 16 um pad on the three M9 straps of its net; the sources lines are written by
# scripts/bump_sites.py.
[power]
# the workload with the register port at its signed-off 10 ns period (the bench runs it at 2.5 ns otherwise)
workload = "test=workload +reg_period_ns=10"
sources.VDD = [["M9", 19.0, 9.0], ["M9", 19.0, 12.0], ["M9", 19.0, 15.0], ["M9", 19.0, 18.0], ["M9", 19.0, 21.0], ["M9", 25.0, 9.0], ["M9", 25.0, 12.0], ["M9", 25.0, 15.0], ["M9", 25.0, 18.0], ["M9", 25.0, 21.0], ["M9", 31.0, 9.0], ["M9", 31.0, 12.0], ["M9", 31.0, 15.0], ["M9", 31.0, 18.0], ["M9", 31.0, 21.0], ["M9", 19.0, 59.0], ["M9", 19.0, 62.0], ["M9", 19.0, 65.0], ["M9", 19.0, 68.0], ["M9", 19.0, 71.0], ["M9", 25.0, 59.0], ["M9", 25.0, 62.0], ["M9", 25.0, 65.0], ["M9", 25.0, 68.0], ["M9", 25.0, 71.0], ["M9", 31.0, 59.0], ["M9", 31.0, 62.0], ["M9", 31.0, 65.0], ["M9", 31.0, 68.0], ["M9", 31.0, 71.0], ["M9", 19.0, 109.0], ["M9", 19.0, 112.0], ["M9", 19.0, 115.0], ["M9", 19.0, 118.0], ["M9", 19.0, 121.0], ["M9", 25.0, 109.0], ["M9", 25.0, 112.0], ["M9", 25.0, 115.0], ["M9", 25.0, 118.0], ["M9", 25.0, 121.0], ["M9", 31.0, 109.0], ["M9", 31.0, 112.0], ["M9", 31.0, 115.0], ["M9", 31.0, 118.0], ["M9", 31.0, 121.0], ["M9", 19.0, 159.0], ["M9", 19.0, 162.0], ["M9", 19.0, 165.0], ["M9", 19.0, 168.0], ["M9", 19.0, 171.0], ["M9", 25.0, 159.0], ["M9", 25.0, 162.0], ["M9", 25.0, 165.0], ["M9", 25.0, 168.0], ["M9", 25.0, 171.0], ["M9", 31.0, 159.0], ["M9", 31.0, 162.0], ["M9", 31.0, 165.0], ["M9", 31.0, 168.0], ["M9", 31.0, 171.0], ["M9", 19.0, 209.0], ["M9", 19.0, 212.0], ["M9", 19.0, 215.0], ["M9", 19.0, 218.0], ["M9", 19.0, 221.0], ["M9", 25.0, 209.0], ["M9", 25.0, 212.0], ["M9", 25.0, 215.0], ["M9", 25.0, 218.0], ["M9", 25.0, 221.0], ["M9", 31.0, 209.0], ["M9", 31.0, 212.0], ["M9", 31.0, 215.0], ["M9", 31.0, 218.0], ["M9", 31.0, 221.0], ["M9", 19.0, 259.0], ["M9", 19.0, 262.0], ["M9", 19.0, 265.0], ["M9", 19.0, 268.0], ["M9", 19.0, 271.0], ["M9", 25.0, 259.0], ["M9", 25.0, 262.0], ["M9", 25.0, 265.0], ["M9", 25.0, 268.0], ["M9", 25.0, 271.0], ["M9", 31.0, 259.0], ["M9", 31.0, 262.0], ["M9", 31.0, 265.0], ["M9", 31.0, 268.0], ["M9", 31.0, 271.0], ["M9", 119.0, 9.0], ["M9", 119.0, 12.0], ["M9", 119.0, 15.0], ["M9", 119.0, 18.0], ["M9", 119.0, 21.0], ["M9", 125.0, 9.0], ["M9", 125.0, 12.0], ["M9", 125.0, 15.0], ["M9", 125.0, 18.0], ["M9", 125.0, 21.0], ["M9", 131.0, 9.0], ["M9", 131.0, 12.0], ["M9", 131.0, 15.0], ["M9", 131.0, 18.0], ["M9", 131.0, 21.0], ["M9", 119.0, 59.0], ["M9", 119.0, 62.0], ["M9", 119.0, 65.0], ["M9", 119.0, 68.0], ["M9", 119.0, 71.0], ["M9", 125.0, 59.0], ["M9", 125.0, 62.0], ["M9", 125.0, 65.0], ["M9", 125.0, 68.0], ["M9", 125.0, 71.0], ["M9", 131.0, 59.0], ["M9", 131.0, 62.0], ["M9", 131.0, 65.0], ["M9", 131.0, 68.0], ["M9", 131.0, 71.0], ["M9", 119.0, 109.0], ["M9", 119.0, 112.0], ["M9", 119.0, 115.0], ["M9", 119.0, 118.0], ["M9", 119.0, 121.0], ["M9", 125.0, 109.0], ["M9", 125.0, 112.0], ["M9", 125.0, 115.0], ["M9", 125.0, 118.0], ["M9", 125.0, 121.0], ["M9", 131.0, 109.0], ["M9", 131.0, 112.0], ["M9", 131.0, 115.0], ["M9", 131.0, 118.0], ["M9", 131.0, 121.0], ["M9", 119.0, 159.0], ["M9", 119.0, 162.0], ["M9", 119.0, 165.0], ["M9", 119.0, 168.0], ["M9", 119.0, 171.0], ["M9", 125.0, 159.0], ["M9", 125.0, 162.0], ["M9", 125.0, 165.0], ["M9", 125.0, 168.0], ["M9", 125.0, 171.0], ["M9", 131.0, 159.0], ["M9", 131.0, 162.0], ["M9", 131.0, 165.0], ["M9", 131.0, 168.0], ["M9", 131.0, 171.0], ["M9", 119.0, 209.0], ["M9", 119.0, 212.0], ["M9", 119.0, 215.0], ["M9", 119.0, 218.0], ["M9", 119.0, 221.0], ["M9", 125.0, 209.0], ["M9", 125.0, 212.0], ["M9", 125.0, 215.0], ["M9", 125.0, 218.0], ["M9", 125.0, 221.0], ["M9", 131.0, 209.0], ["M9", 131.0, 212.0], ["M9", 131.0, 215.0], ["M9", 131.0, 218.0], ["M9", 131.0, 221.0], ["M9", 119.0, 259.0], ["M9", 119.0, 262.0], ["M9", 119.0, 265.0], ["M9", 119.0, 268.0], ["M9", 119.0, 271.0], ["M9", 125.0, 259.0], ["M9", 125.0, 262.0], ["M9", 125.0, 265.0], ["M9", 125.0, 268.0], ["M9", 125.0, 271.0], ["M9", 131.0, 259.0], ["M9", 131.0, 262.0], ["M9", 131.0, 265.0], ["M9", 131.0, 268.0], ["M9", 131.0, 271.0], ["M9", 219.0, 9.0], ["M9", 219.0, 12.0], ["M9", 219.0, 15.0], ["M9", 219.0, 18.0], ["M9", 219.0, 21.0], ["M9", 225.0, 9.0], ["M9", 225.0, 12.0], ["M9", 225.0, 15.0], ["M9", 225.0, 18.0], ["M9", 225.0, 21.0], ["M9", 231.0, 9.0], ["M9", 231.0, 12.0], ["M9", 231.0, 15.0], ["M9", 231.0, 18.0], ["M9", 231.0, 21.0], ["M9", 219.0, 59.0], ["M9", 219.0, 62.0], ["M9", 219.0, 65.0], ["M9", 219.0, 68.0], ["M9", 219.0, 71.0], ["M9", 225.0, 59.0], ["M9", 225.0, 62.0], ["M9", 225.0, 65.0], ["M9", 225.0, 68.0], ["M9", 225.0, 71.0], ["M9", 231.0, 59.0], ["M9", 231.0, 62.0], ["M9", 231.0, 65.0], ["M9", 231.0, 68.0], ["M9", 231.0, 71.0], ["M9", 219.0, 109.0], ["M9", 219.0, 112.0], ["M9", 219.0, 115.0], ["M9", 219.0, 118.0], ["M9", 219.0, 121.0], ["M9", 225.0, 109.0], ["M9", 225.0, 112.0], ["M9", 225.0, 115.0], ["M9", 225.0, 118.0], ["M9", 225.0, 121.0], ["M9", 231.0, 109.0], ["M9", 231.0, 112.0], ["M9", 231.0, 115.0], ["M9", 231.0, 118.0], ["M9", 231.0, 121.0], ["M9", 219.0, 159.0], ["M9", 219.0, 162.0], ["M9", 219.0, 165.0], ["M9", 219.0, 168.0], ["M9", 219.0, 171.0], ["M9", 225.0, 159.0], ["M9", 225.0, 162.0], ["M9", 225.0, 165.0], ["M9", 225.0, 168.0], ["M9", 225.0, 171.0], ["M9", 231.0, 159.0], ["M9", 231.0, 162.0], ["M9", 231.0, 165.0], ["M9", 231.0, 168.0], ["M9", 231.0, 171.0], ["M9", 219.0, 209.0], ["M9", 219.0, 212.0], ["M9", 219.0, 215.0], ["M9", 219.0, 218.0], ["M9", 219.0, 221.0], ["M9", 225.0, 209.0], ["M9", 225.0, 212.0], ["M9", 225.0, 215.0], ["M9", 225.0, 218.0], ["M9", 225.0, 221.0], ["M9", 231.0, 209.0], ["M9", 231.0, 212.0], ["M9", 231.0, 215.0], ["M9", 231.0, 218.0], ["M9", 231.0, 221.0], ["M9", 219.0, 259.0], ["M9", 219.0, 262.0], ["M9", 219.0, 265.0], ["M9", 219.0, 268.0], ["M9", 219.0, 271.0], ["M9", 225.0, 259.0], ["M9", 225.0, 262.0], ["M9", 225.0, 265.0], ["M9", 225.0, 268.0], ["M9", 225.0, 271.0], ["M9", 231.0, 259.0], ["M9", 231.0, 262.0], ["M9", 231.0, 265.0], ["M9", 231.0, 268.0], ["M9", 231.0, 271.0], ["M9", 319.0, 9.0], ["M9", 319.0, 12.0], ["M9", 319.0, 15.0], ["M9", 319.0, 18.0], ["M9", 319.0, 21.0], ["M9", 325.0, 9.0], ["M9", 325.0, 12.0], ["M9", 325.0, 15.0], ["M9", 325.0, 18.0], ["M9", 325.0, 21.0], ["M9", 331.0, 9.0], ["M9", 331.0, 12.0], ["M9", 331.0, 15.0], ["M9", 331.0, 18.0], ["M9", 331.0, 21.0], ["M9", 319.0, 59.0], ["M9", 319.0, 62.0], ["M9", 319.0, 65.0], ["M9", 319.0, 68.0], ["M9", 319.0, 71.0], ["M9", 325.0, 59.0], ["M9", 325.0, 62.0], ["M9", 325.0, 65.0], ["M9", 325.0, 68.0], ["M9", 325.0, 71.0], ["M9", 331.0, 59.0], ["M9", 331.0, 62.0], ["M9", 331.0, 65.0], ["M9", 331.0, 68.0], ["M9", 331.0, 71.0], ["M9", 319.0, 109.0], ["M9", 319.0, 112.0], ["M9", 319.0, 115.0], ["M9", 319.0, 118.0], ["M9", 319.0, 121.0], ["M9", 325.0, 109.0], ["M9", 325.0, 112.0], ["M9", 325.0, 115.0], ["M9", 325.0, 118.0], ["M9", 325.0, 121.0], ["M9", 331.0, 109.0], ["M9", 331.0, 112.0], ["M9", 331.0, 115.0], ["M9", 331.0, 118.0], ["M9", 331.0, 121.0], ["M9", 319.0, 159.0], ["M9", 319.0, 162.0], ["M9", 319.0, 165.0], ["M9", 319.0, 168.0], ["M9", 319.0, 171.0], ["M9", 325.0, 159.0], ["M9", 325.0, 162.0], ["M9", 325.0, 165.0], ["M9", 325.0, 168.0], ["M9", 325.0, 171.0], ["M9", 331.0, 159.0], ["M9", 331.0, 162.0], ["M9", 331.0, 165.0], ["M9", 331.0, 168.0], ["M9", 331.0, 171.0], ["M9", 319.0, 209.0], ["M9", 319.0, 212.0], ["M9", 319.0, 215.0], ["M9", 319.0, 218.0], ["M9", 319.0, 221.0], ["M9", 325.0, 209.0], ["M9", 325.0, 212.0], ["M9", 325.0, 215.0], ["M9", 325.0, 218.0], ["M9", 325.0, 221.0], ["M9", 331.0, 209.0], ["M9", 331.0, 212.0], ["M9", 331.0, 215.0], ["M9", 331.0, 218.0], ["M9", 331.0, 221.0], ["M9", 319.0, 259.0], ["M9", 319.0, 262.0], ["M9", 319.0, 265.0], ["M9", 319.0, 268.0], ["M9", 319.0, 271.0], ["M9", 325.0, 259.0], ["M9", 325.0, 262.0], ["M9", 325.0, 265.0], ["M9", 325.0, 268.0], ["M9", 325.0, 271.0], ["M9", 331.0, 259.0], ["M9", 331.0, 262.0], ["M9", 331.0, 265.0], ["M9", 331.0, 268.0], ["M9", 331.0, 271.0], ["M9", 419.0, 9.0], ["M9", 419.0, 12.0], ["M9", 419.0, 15.0], ["M9", 419.0, 18.0], ["M9", 419.0, 21.0], ["M9", 425.0, 9.0], ["M9", 425.0, 12.0], ["M9", 425.0, 15.0], ["M9", 425.0, 18.0], ["M9", 425.0, 21.0], ["M9", 431.0, 9.0], ["M9", 431.0, 12.0], ["M9", 431.0, 15.0], ["M9", 431.0, 18.0], ["M9", 431.0, 21.0], ["M9", 419.0, 59.0], ["M9", 419.0, 62.0], ["M9", 419.0, 65.0], ["M9", 419.0, 68.0], ["M9", 419.0, 71.0], ["M9", 425.0, 59.0], ["M9", 425.0, 62.0], ["M9", 425.0, 65.0], ["M9", 425.0, 68.0], ["M9", 425.0, 71.0], ["M9", 431.0, 59.0], ["M9", 431.0, 62.0], ["M9", 431.0, 65.0], ["M9", 431.0, 68.0], ["M9", 431.0, 71.0], ["M9", 419.0, 109.0], ["M9", 419.0, 112.0], ["M9", 419.0, 115.0], ["M9", 419.0, 118.0], ["M9", 419.0, 121.0], ["M9", 425.0, 109.0], ["M9", 425.0, 112.0], ["M9", 425.0, 115.0], ["M9", 425.0, 118.0], ["M9", 425.0, 121.0], ["M9", 431.0, 109.0], ["M9", 431.0, 112.0], ["M9", 431.0, 115.0], ["M9", 431.0, 118.0], ["M9", 431.0, 121.0], ["M9", 419.0, 159.0], ["M9", 419.0, 162.0], ["M9", 419.0, 165.0], ["M9", 419.0, 168.0], ["M9", 419.0, 171.0], ["M9", 425.0, 159.0], ["M9", 425.0, 162.0], ["M9", 425.0, 165.0], ["M9", 425.0, 168.0], ["M9", 425.0, 171.0], ["M9", 431.0, 159.0], ["M9", 431.0, 162.0], ["M9", 431.0, 165.0], ["M9", 431.0, 168.0], ["M9", 431.0, 171.0], ["M9", 419.0, 209.0], ["M9", 419.0, 212.0], ["M9", 419.0, 215.0], ["M9", 419.0, 218.0], ["M9", 419.0, 221.0], ["M9", 425.0, 209.0], ["M9", 425.0, 212.0], ["M9", 425.0, 215.0], ["M9", 425.0, 218.0], ["M9", 425.0, 221.0], ["M9", 431.0, 209.0], ["M9", 431.0, 212.0], ["M9", 431.0, 215.0], ["M9", 431.0, 218.0], ["M9", 431.0, 221.0], ["M9", 419.0, 259.0], ["M9", 419.0, 262.0], ["M9", 419.0, 265.0], ["M9", 419.0, 268.0], ["M9", 419.0, 271.0], ["M9", 425.0, 259.0], ["M9", 425.0, 262.0], ["M9", 425.0, 265.0], ["M9", 425.0, 268.0], ["M9", 425.0, 271.0], ["M9", 431.0, 259.0], ["M9", 431.0, 262.0], ["M9", 431.0, 265.0], ["M9", 431.0, 268.0], ["M9", 431.0, 271.0]]
sources.VSS = [["M9", 69.0, 9.0], ["M9", 69.0, 12.0], ["M9", 69.0, 15.0], ["M9", 69.0, 18.0], ["M9", 69.0, 21.0], ["M9", 75.0, 9.0], ["M9", 75.0, 12.0], ["M9", 75.0, 15.0], ["M9", 75.0, 18.0], ["M9", 75.0, 21.0], ["M9", 81.0, 9.0], ["M9", 81.0, 12.0], ["M9", 81.0, 15.0], ["M9", 81.0, 18.0], ["M9", 81.0, 21.0], ["M9", 69.0, 59.0], ["M9", 69.0, 62.0], ["M9", 69.0, 65.0], ["M9", 69.0, 68.0], ["M9", 69.0, 71.0], ["M9", 75.0, 59.0], ["M9", 75.0, 62.0], ["M9", 75.0, 65.0], ["M9", 75.0, 68.0], ["M9", 75.0, 71.0], ["M9", 81.0, 59.0], ["M9", 81.0, 62.0], ["M9", 81.0, 65.0], ["M9", 81.0, 68.0], ["M9", 81.0, 71.0], ["M9", 69.0, 109.0], ["M9", 69.0, 112.0], ["M9", 69.0, 115.0], ["M9", 69.0, 118.0], ["M9", 69.0, 121.0], ["M9", 75.0, 109.0], ["M9", 75.0, 112.0], ["M9", 75.0, 115.0], ["M9", 75.0, 118.0], ["M9", 75.0, 121.0], ["M9", 81.0, 109.0], ["M9", 81.0, 112.0], ["M9", 81.0, 115.0], ["M9", 81.0, 118.0], ["M9", 81.0, 121.0], ["M9", 69.0, 159.0], ["M9", 69.0, 162.0], ["M9", 69.0, 165.0], ["M9", 69.0, 168.0], ["M9", 69.0, 171.0], ["M9", 75.0, 159.0], ["M9", 75.0, 162.0], ["M9", 75.0, 165.0], ["M9", 75.0, 168.0], ["M9", 75.0, 171.0], ["M9", 81.0, 159.0], ["M9", 81.0, 162.0], ["M9", 81.0, 165.0], ["M9", 81.0, 168.0], ["M9", 81.0, 171.0], ["M9", 69.0, 209.0], ["M9", 69.0, 212.0], ["M9", 69.0, 215.0], ["M9", 69.0, 218.0], ["M9", 69.0, 221.0], ["M9", 75.0, 209.0], ["M9", 75.0, 212.0], ["M9", 75.0, 215.0], ["M9", 75.0, 218.0], ["M9", 75.0, 221.0], ["M9", 81.0, 209.0], ["M9", 81.0, 212.0], ["M9", 81.0, 215.0], ["M9", 81.0, 218.0], ["M9", 81.0, 221.0], ["M9", 69.0, 259.0], ["M9", 69.0, 262.0], ["M9", 69.0, 265.0], ["M9", 69.0, 268.0], ["M9", 69.0, 271.0], ["M9", 75.0, 259.0], ["M9", 75.0, 262.0], ["M9", 75.0, 265.0], ["M9", 75.0, 268.0], ["M9", 75.0, 271.0], ["M9", 81.0, 259.0], ["M9", 81.0, 262.0], ["M9", 81.0, 265.0], ["M9", 81.0, 268.0], ["M9", 81.0, 271.0], ["M9", 169.0, 9.0], ["M9", 169.0, 12.0], ["M9", 169.0, 15.0], ["M9", 169.0, 18.0], ["M9", 169.0, 21.0], ["M9", 175.0, 9.0], ["M9", 175.0, 12.0], ["M9", 175.0, 15.0], ["M9", 175.0, 18.0], ["M9", 175.0, 21.0], ["M9", 181.0, 9.0], ["M9", 181.0, 12.0], ["M9", 181.0, 15.0], ["M9", 181.0, 18.0], ["M9", 181.0, 21.0], ["M9", 169.0, 59.0], ["M9", 169.0, 62.0], ["M9", 169.0, 65.0], ["M9", 169.0, 68.0], ["M9", 169.0, 71.0], ["M9", 175.0, 59.0], ["M9", 175.0, 62.0], ["M9", 175.0, 65.0], ["M9", 175.0, 68.0], ["M9", 175.0, 71.0], ["M9", 181.0, 59.0], ["M9", 181.0, 62.0], ["M9", 181.0, 65.0], ["M9", 181.0, 68.0], ["M9", 181.0, 71.0], ["M9", 169.0, 109.0], ["M9", 169.0, 112.0], ["M9", 169.0, 115.0], ["M9", 169.0, 118.0], ["M9", 169.0, 121.0], ["M9", 175.0, 109.0], ["M9", 175.0, 112.0], ["M9", 175.0, 115.0], ["M9", 175.0, 118.0], ["M9", 175.0, 121.0], ["M9", 181.0, 109.0], ["M9", 181.0, 112.0], ["M9", 181.0, 115.0], ["M9", 181.0, 118.0], ["M9", 181.0, 121.0], ["M9", 169.0, 159.0], ["M9", 169.0, 162.0], ["M9", 169.0, 165.0], ["M9", 169.0, 168.0], ["M9", 169.0, 171.0], ["M9", 175.0, 159.0], ["M9", 175.0, 162.0], ["M9", 175.0, 165.0], ["M9", 175.0, 168.0], ["M9", 175.0, 171.0], ["M9", 181.0, 159.0], ["M9", 181.0, 162.0], ["M9", 181.0, 165.0], ["M9", 181.0, 168.0], ["M9", 181.0, 171.0], ["M9", 169.0, 209.0], ["M9", 169.0, 212.0], ["M9", 169.0, 215.0], ["M9", 169.0, 218.0], ["M9", 169.0, 221.0], ["M9", 175.0, 209.0], ["M9", 175.0, 212.0], ["M9", 175.0, 215.0], ["M9", 175.0, 218.0], ["M9", 175.0, 221.0], ["M9", 181.0, 209.0], ["M9", 181.0, 212.0], ["M9", 181.0, 215.0], ["M9", 181.0, 218.0], ["M9", 181.0, 221.0], ["M9", 169.0, 259.0], ["M9", 169.0, 262.0], ["M9", 169.0, 265.0], ["M9", 169.0, 268.0], ["M9", 169.0, 271.0], ["M9", 175.0, 259.0], ["M9", 175.0, 262.0], ["M9", 175.0, 265.0], ["M9", 175.0, 268.0], ["M9", 175.0, 271.0], ["M9", 181.0, 259.0], ["M9", 181.0, 262.0], ["M9", 181.0, 265.0], ["M9", 181.0, 268.0], ["M9", 181.0, 271.0], ["M9", 269.0, 9.0], ["M9", 269.0, 12.0], ["M9", 269.0, 15.0], ["M9", 269.0, 18.0], ["M9", 269.0, 21.0], ["M9", 275.0, 9.0], ["M9", 275.0, 12.0], ["M9", 275.0, 15.0], ["M9", 275.0, 18.0], ["M9", 275.0, 21.0], ["M9", 281.0, 9.0], ["M9", 281.0, 12.0], ["M9", 281.0, 15.0], ["M9", 281.0, 18.0], ["M9", 281.0, 21.0], ["M9", 269.0, 59.0], ["M9", 269.0, 62.0], ["M9", 269.0, 65.0], ["M9", 269.0, 68.0], ["M9", 269.0, 71.0], ["M9", 275.0, 59.0], ["M9", 275.0, 62.0], ["M9", 275.0, 65.0], ["M9", 275.0, 68.0], ["M9", 275.0, 71.0], ["M9", 281.0, 59.0], ["M9", 281.0, 62.0], ["M9", 281.0, 65.0], ["M9", 281.0, 68.0], ["M9", 281.0, 71.0], ["M9", 269.0, 109.0], ["M9", 269.0, 112.0], ["M9", 269.0, 115.0], ["M9", 269.0, 118.0], ["M9", 269.0, 121.0], ["M9", 275.0, 109.0], ["M9", 275.0, 112.0], ["M9", 275.0, 115.0], ["M9", 275.0, 118.0], ["M9", 275.0, 121.0], ["M9", 281.0, 109.0], ["M9", 281.0, 112.0], ["M9", 281.0, 115.0], ["M9", 281.0, 118.0], ["M9", 281.0, 121.0], ["M9", 269.0, 159.0], ["M9", 269.0, 162.0], ["M9", 269.0, 165.0], ["M9", 269.0, 168.0], ["M9", 269.0, 171.0], ["M9", 275.0, 159.0], ["M9", 275.0, 162.0], ["M9", 275.0, 165.0], ["M9", 275.0, 168.0], ["M9", 275.0, 171.0], ["M9", 281.0, 159.0], ["M9", 281.0, 162.0], ["M9", 281.0, 165.0], ["M9", 281.0, 168.0], ["M9", 281.0, 171.0], ["M9", 269.0, 209.0], ["M9", 269.0, 212.0], ["M9", 269.0, 215.0], ["M9", 269.0, 218.0], ["M9", 269.0, 221.0], ["M9", 275.0, 209.0], ["M9", 275.0, 212.0], ["M9", 275.0, 215.0], ["M9", 275.0, 218.0], ["M9", 275.0, 221.0], ["M9", 281.0, 209.0], ["M9", 281.0, 212.0], ["M9", 281.0, 215.0], ["M9", 281.0, 218.0], ["M9", 281.0, 221.0], ["M9", 269.0, 259.0], ["M9", 269.0, 262.0], ["M9", 269.0, 265.0], ["M9", 269.0, 268.0], ["M9", 269.0, 271.0], ["M9", 275.0, 259.0], ["M9", 275.0, 262.0], ["M9", 275.0, 265.0], ["M9", 275.0, 268.0], ["M9", 275.0, 271.0], ["M9", 281.0, 259.0], ["M9", 281.0, 262.0], ["M9", 281.0, 265.0], ["M9", 281.0, 268.0], ["M9", 281.0, 271.0], ["M9", 369.0, 9.0], ["M9", 369.0, 12.0], ["M9", 369.0, 15.0], ["M9", 369.0, 18.0], ["M9", 369.0, 21.0], ["M9", 375.0, 9.0], ["M9", 375.0, 12.0], ["M9", 375.0, 15.0], ["M9", 375.0, 18.0], ["M9", 375.0, 21.0], ["M9", 381.0, 9.0], ["M9", 381.0, 12.0], ["M9", 381.0, 15.0], ["M9", 381.0, 18.0], ["M9", 381.0, 21.0], ["M9", 369.0, 59.0], ["M9", 369.0, 62.0], ["M9", 369.0, 65.0], ["M9", 369.0, 68.0], ["M9", 369.0, 71.0], ["M9", 375.0, 59.0], ["M9", 375.0, 62.0], ["M9", 375.0, 65.0], ["M9", 375.0, 68.0], ["M9", 375.0, 71.0], ["M9", 381.0, 59.0], ["M9", 381.0, 62.0], ["M9", 381.0, 65.0], ["M9", 381.0, 68.0], ["M9", 381.0, 71.0], ["M9", 369.0, 109.0], ["M9", 369.0, 112.0], ["M9", 369.0, 115.0], ["M9", 369.0, 118.0], ["M9", 369.0, 121.0], ["M9", 375.0, 109.0], ["M9", 375.0, 112.0], ["M9", 375.0, 115.0], ["M9", 375.0, 118.0], ["M9", 375.0, 121.0], ["M9", 381.0, 109.0], ["M9", 381.0, 112.0], ["M9", 381.0, 115.0], ["M9", 381.0, 118.0], ["M9", 381.0, 121.0], ["M9", 369.0, 159.0], ["M9", 369.0, 162.0], ["M9", 369.0, 165.0], ["M9", 369.0, 168.0], ["M9", 369.0, 171.0], ["M9", 375.0, 159.0], ["M9", 375.0, 162.0], ["M9", 375.0, 165.0], ["M9", 375.0, 168.0], ["M9", 375.0, 171.0], ["M9", 381.0, 159.0], ["M9", 381.0, 162.0], ["M9", 381.0, 165.0], ["M9", 381.0, 168.0], ["M9", 381.0, 171.0], ["M9", 369.0, 209.0], ["M9", 369.0, 212.0], ["M9", 369.0, 215.0], ["M9", 369.0, 218.0], ["M9", 369.0, 221.0], ["M9", 375.0, 209.0], ["M9", 375.0, 212.0], ["M9", 375.0, 215.0], ["M9", 375.0, 218.0], ["M9", 375.0, 221.0], ["M9", 381.0, 209.0], ["M9", 381.0, 212.0], ["M9", 381.0, 215.0], ["M9", 381.0, 218.0], ["M9", 381.0, 221.0], ["M9", 369.0, 259.0], ["M9", 369.0, 262.0], ["M9", 369.0, 265.0], ["M9", 369.0, 268.0], ["M9", 369.0, 271.0], ["M9", 375.0, 259.0], ["M9", 375.0, 262.0], ["M9", 375.0, 265.0], ["M9", 375.0, 268.0], ["M9", 375.0, 271.0], ["M9", 381.0, 259.0], ["M9", 381.0, 262.0], ["M9", 381.0, 265.0], ["M9", 381.0, 268.0], ["M9", 381.0, 271.0], ["M9", 469.0, 9.0], ["M9", 469.0, 12.0], ["M9", 469.0, 15.0], ["M9", 469.0, 18.0], ["M9", 469.0, 21.0], ["M9", 475.0, 9.0], ["M9", 475.0, 12.0], ["M9", 475.0, 15.0], ["M9", 475.0, 18.0], ["M9", 475.0, 21.0], ["M9", 481.0, 9.0], ["M9", 481.0, 12.0], ["M9", 481.0, 15.0], ["M9", 481.0, 18.0], ["M9", 481.0, 21.0], ["M9", 469.0, 59.0], ["M9", 469.0, 62.0], ["M9", 469.0, 65.0], ["M9", 469.0, 68.0], ["M9", 469.0, 71.0], ["M9", 475.0, 59.0], ["M9", 475.0, 62.0], ["M9", 475.0, 65.0], ["M9", 475.0, 68.0], ["M9", 475.0, 71.0], ["M9", 481.0, 59.0], ["M9", 481.0, 62.0], ["M9", 481.0, 65.0], ["M9", 481.0, 68.0], ["M9", 481.0, 71.0], ["M9", 469.0, 109.0], ["M9", 469.0, 112.0], ["M9", 469.0, 115.0], ["M9", 469.0, 118.0], ["M9", 469.0, 121.0], ["M9", 475.0, 109.0], ["M9", 475.0, 112.0], ["M9", 475.0, 115.0], ["M9", 475.0, 118.0], ["M9", 475.0, 121.0], ["M9", 481.0, 109.0], ["M9", 481.0, 112.0], ["M9", 481.0, 115.0], ["M9", 481.0, 118.0], ["M9", 481.0, 121.0], ["M9", 469.0, 159.0], ["M9", 469.0, 162.0], ["M9", 469.0, 165.0], ["M9", 469.0, 168.0], ["M9", 469.0, 171.0], ["M9", 475.0, 159.0], ["M9", 475.0, 162.0], ["M9", 475.0, 165.0], ["M9", 475.0, 168.0], ["M9", 475.0, 171.0], ["M9", 481.0, 159.0], ["M9", 481.0, 162.0], ["M9", 481.0, 165.0], ["M9", 481.0, 168.0], ["M9", 481.0, 171.0], ["M9", 469.0, 209.0], ["M9", 469.0, 212.0], ["M9", 469.0, 215.0], ["M9", 469.0, 218.0], ["M9", 469.0, 221.0], ["M9", 475.0, 209.0], ["M9", 475.0, 212.0], ["M9", 475.0, 215.0], ["M9", 475.0, 218.0], ["M9", 475.0, 221.0], ["M9", 481.0, 209.0], ["M9", 481.0, 212.0], ["M9", 481.0, 215.0], ["M9", 481.0, 218.0], ["M9", 481.0, 221.0], ["M9", 469.0, 259.0], ["M9", 469.0, 262.0], ["M9", 469.0, 265.0], ["M9", 469.0, 268.0], ["M9", 469.0, 271.0], ["M9", 475.0, 259.0], ["M9", 475.0, 262.0], ["M9", 475.0, 265.0], ["M9", 475.0, 268.0], ["M9", 475.0, 271.0], ["M9", 481.0, 259.0], ["M9", 481.0, 262.0], ["M9", 481.0, 265.0], ["M9", 481.0, 268.0], ["M9", 481.0, 271.0]]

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

# the tester drives the reset pins in step with the scan clocks, at the scan ports' budget
[[timing.port]]
name = ["core_rst_n", "reg_rst_n", "p*_rx_rst_n*", "p*_tx_rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]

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
