include = "signoff/athi_port.limits.toml"
design = "designs/athi_port.json"
patience = 4

[files]
synth = "build/athi_port/results/asap7/athi_port/base/1_2_yosys.v"
odb = "build/athi_port/results/asap7/athi_port/base/6_final.odb"
gds = "build/athi_port/results/asap7/athi_port/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/athi_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/athi_port.sdc"]

# partition budgets, derived from the top's in the specification ("Partition port budgets")
[[timing.port]]
name = ["rx_data*", "rx_ctl*"]
input_ns = [0.793, 0.833]
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_ctl*"]
output_ns = [0.0, 0.853]
against = "pin"

[[timing.port]]
name = ["xbar_grant_*"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["xbar_*", "cfg_*"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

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

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop and chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the partition's widest configuration field (the replay timeout) has 16 bits; the bus is 32 bits wide at the top, where other words use the upper half"

[[allow]]
what = "unread_input"
names = ["xbar_flit_in[0]", "xbar_flit_in[1]", "xbar_flit_in[2]", "xbar_flit_in[3]", "xbar_flit_in[4]", "xbar_flit_in[5]", "xbar_flit_in[6]", "xbar_flit_in[7]", "xbar_flit_in[8]", "xbar_flit_in[9]", "xbar_flit_in[10]", "xbar_flit_in[11]", "xbar_flit_in[12]", "xbar_flit_in[13]", "xbar_flit_in[14]", "xbar_flit_in[15]", "xbar_flit_in[88]", "xbar_flit_in[89]", "xbar_flit_in[90]", "xbar_flit_in[91]", "xbar_flit_in[92]", "xbar_flit_in[93]", "xbar_flit_in[94]", "xbar_flit_in[95]", "xbar_flit_in[96]", "xbar_flit_in[97]", "xbar_flit_in[98]", "xbar_flit_in[99]", "xbar_flit_in[100]", "xbar_flit_in[101]", "xbar_flit_in[102]", "xbar_flit_in[103]", "xbar_flit_in[104]", "xbar_flit_in[105]", "xbar_flit_in[106]", "xbar_flit_in[107]", "xbar_flit_in[108]", "xbar_flit_in[109]", "xbar_flit_in[110]", "xbar_flit_in[111]", "xbar_flit_in[112]", "xbar_flit_in[113]", "xbar_flit_in[114]", "xbar_flit_in[115]", "xbar_flit_in[116]", "xbar_flit_in[117]", "xbar_flit_in[127]"]
reason = "the link layer writes these fields of every flit it sends (CRC in bits 15:0, credit, acknowledgement, retrain and sequence in bits 117:88, and the type bit 127, as the interface specification lays out the flit), so the crossbar's copies of them are not read"

# clock-domain crossings (specification, "Clock domains and crossings")
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_lane.eb_wptr_gray", "g_lane[*].u_rx_lane.count", "u_tx_gearbox.write_gray", "u_tx_gearbox.read_gray", "u_tx_gearbox.align_toggle", "u_tx_gearbox.align_done"]
reason = "Gray write pointers of the elastic buffers (lane to core) and the gearbox's write and read pointers (core to transmit and back), each through a two-stage synchronizer; the binary count's top bit equals its Gray pointer's and synthesis keeps one register for both; the extra ALIGN request and its answer are toggles of a handshake, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx_lane.g_entry[*].word", "u_tx_gearbox.g_entry[*].data"]
reason = "elastic buffer and gearbox words, read in the other clock only once the synchronized write pointer covers them, so they have been stable for two cycles of the reading clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset pin clears the reset synchronizers of every domain asynchronously and is released through a two-stage synchronizer in each"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*", "tx_rst_n"]
reason = "lane and transmit reset pins clear only reset synchronizers asynchronously; core_clk logic takes both their assertion and their release from a further two-stage synchronizer, so every core register sees them at the same edge"

[[crossing]]
scheme = "reset"
from = ["g_lane_reset[*].u_lane_release.stage2", "u_tx_core_release.stage2", "u_tx_core_sync.q"]
reason = "a domain's released reset carried into another clears that domain's synchronizer asynchronously, and is released through it"

[[coverage.exclude]]
module = "*"
text = ["test_mode ?"]
reason = "test_mode is 0 in functional operation; in test mode these multiplexers pass each reset pin straight to the logic for scan, and the functional bench never raises test_mode"
