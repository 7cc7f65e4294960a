export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR     = $(PROJECT_DIR)/flow

export DESIGN_NAME     = athi_ll
export DESIGN_NICKNAME = athi_ll
export PLATFORM        = asap7

# partition views, written from the placed partition
export PARTITION_DIR = $(PROJECT_DIR)/build/athi_port/results/asap7/athi_port/base

# synthesis
# The partition is read only as its Liberty view, so it stays a black box, and so does the register file.
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/common/athi_pkg.sv \
                        $(filter-out %/athi_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE                = $(PROJECT_DIR)/constraints/athi_ll.sdc
export ATHI_SDC                = $(SDC_FILE)
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_BLACKBOXES        = athi_port
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 0

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_DIR)/athi_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_DIR)/athi_port_slow.lib
export ADDITIONAL_GDS = $(PARTITION_DIR)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# 8.208 + 4 x 112.32 + 3 x 6.48 + 8.208 wide, 15 + 348 + 307 + 348 + 15 rows high, rows one row in from the
# north and south edges so that the outer rails lie inside the die
# Partitions stand 118.8 um apart, 22 of their M5 strap pitches, so the top's M5 straps fall between the pins of
# every partition. The band of 307 rows puts one M6 strap pair in each edge strip at the same 5.4 um pitch.
export DIE_AREA             ?= 0 0 485.136 278.91
export CORE_AREA            ?= 0 0.27 485.136 278.64
export ATHI_PARTITION_GAP    = 6.48
export ATHI_EDGE_STRIP       = 4.05
export FOOTPRINT_TCL         = $(FLOW_DIR)/athi_ll/partitions.tcl
export IO_CONSTRAINTS        = $(FLOW_DIR)/athi_ll/pins.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/athi_ll/macros.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 0.54
export PDN_TCL               = $(FLOW_DIR)/athi_ll/pdn.tcl
export ATHI_M5_STRAP         = 0.12 0.072 5.4
export ATHI_PARTITION_M5_PHASE = 1.38
export MAX_ROUTING_LAYER     = M7
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_replace.tcl

# placement
# The partitions block M1 to M6 over two thirds of the die, which the placer's congestion estimate counts as
# overflow everywhere, so routability is judged at global routing instead.
# At a density of 0.40 the logic (7,850 um2 after global placement) took the western two thirds of the band and
# left its eastern third empty; detailed routing then met 32,988 violations in its first pass, 11,343 of them
# M2 end-of-line keep-outs between neighbouring pins in that clump (athi_ll route 1). At 0.30 the logic spreads
# over most of the band, and one site of padding each side parts neighbouring pins on M1 and M2.
export PLACE_DENSITY         = 0.30
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Repair during placement starts from a clump at the centre, so its buffers are not kept.
export GPL_KEEP_OVERFLOW    = 0
# Global placement left the allocator in the band's east end (athi_ll place 4). A partial blockage over the east
# end's middle rows, for global placement only, holds it nearer the middle: from x 340 um, 12 um clear of the
# partition edges, 20% of its sites open.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/athi_ll/xbar_region.tcl
export ATHI_EAST_BLOCKAGE   = 340 12 20
# Placement repair judges slew and capacitance on estimated wires, which athi_ll route 3 found short of the routed
# ones: 1,028 pins over 0.32 ns at SS after its ECO, nearly all on fanout buffers with 24 loads over 50 to 150 um.
# Repair therefore aims 20% inside both limits.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
# the stage reports take four minutes a stage at this size; timing is read by a script of its own
export SKIP_REPORT_METRICS  = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/athi_ll/place_hook.tcl
export ATHI_SCAN_CHAINS      = {core_clk {64 65 66}} {reg_clk 67}
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# clock tree
# The tree builder takes the clock gates as registers (-no_insertion_delay) and balances nothing itself: its
# latency balancer put eleven delay buffers (260 ps) at the root of the ungated registers to meet its gated tree,
# and the top's registers came at 698 to 812 ps on placement wires (athi_ll clock tree 3). The project's
# balancing step below brings the early groups to the partitions' flops instead. Register files join the tree
# after it is built.
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                              -macro_clustering_size 10 -macro_clustering_max_diameter 20 -no_insertion_delay
export ATHI_MACRO_CLOCK_PINS = fakeregfile_128x64:wclk fakeregfile_128x64:rclk
export ATHI_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL          = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/cts_post.tcl
export ATHI_BALANCE_TOLERANCE = 20
export ATHI_BALANCE_CELL    = BUFx2_ASAP7_75t_L
# a partition's core_clk pin counts with its own tree's latency, from the routed partition's slow view (max clock
# tree path 247.4 ps, min 213.0)
export ATHI_BALANCE_MACROS  = {athi_port core_clk 247}
# The partitions' clock pins are driven by the project's own trunk (flow/athi_ll/clock_trunk.tcl), not by the
# tree builder, which had brought them to 310 to 350 ps on placement wires and about 430 ps routed (route 3).
export ATHI_TRUNK_PINS      = athi_port:core_clk
# 140 um apart, so one buffer each for the channel's 138 um, each half band's 119 um and each column's 59 um
export ATHI_TRUNK_BUFFER    = BUFx16f_ASAP7_75t_L
export ATHI_TRUNK_BAND_BUFFER = BUFx24_ASAP7_75t_L
export ATHI_TRUNK_STEP      = 140
# the cross-bar 19 um above the band's middle, just north of the register file row (33.6 um tall, centred)
export ATHI_TRUNK_OFFSET    = 19
# The trunk's channel run goes in before the tree, and the tree builder starts from its end in the band's middle.
# The builder's registers are then brought to the partitions' flops by one chain at their root.
export ATHI_ROOT_CHAIN_CELL = BUFx12_ASAP7_75t_L
# Every clock gate at x5: its clock input has the capacitance of the x1, and an ICGx1 driving its gated tree's root
# over 17 fF took 88 ps at 224 ps of slew (route 5, u_xbar_data.g_output[3]).
export ATHI_CLOCK_GATE_SIZES = {1 ICGx5_ASAP7_75t_L}
# A gate whose registers spread over more than 60 um (width plus height) gets a clone for every 40 um square they
# stand in: the crossbar output registers behind u_xbar_data.g_output[3] and [7] spread over 280 um.
export ATHI_CLOCK_GATE_SPLIT = 60 40
# a BUFx24 at the core_clk pin drives the tree and the trunk, so the port's driving cell drives one input
export ATHI_CLOCK_PORT_BUFFER = core_clk BUFx24_ASAP7_75t_L
# Early register groups are raised to the partitions' flops (trunk arrival at the pin plus 247); late ones are
# left.
export ATHI_BALANCE_TARGET  = core_clk macros
# registers behind one clock wire with more slew than this (ps, slow corner) get a clock buffer of their own
export ATHI_CLOCK_SLEW_LIMIT = 65

# routing: more horizontal capacity above M3 (flow/athi_ll/fastroute.tcl), read at the floorplan
export FASTROUTE_TCL        = $(FLOW_DIR)/athi_ll/fastroute.tcl
# The flow's repair after global routing reached 8,000 of 62,849 nets in 12 minutes (athi_ll route 2), so it is
# left out,
export SKIP_INCREMENTAL_REPAIR = 1
# and timing is repaired on the global routes instead (flow/athi_ll/grt_repair.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/athi_ll/grt_repair.tcl
# design repair there only on the nets over 80% of the slew or capacitance limit, the placement's margin
export ATHI_GRT_ELECTRICAL_MARGIN = 20
# constant in both modes, so the resizer leaves the net alone
export ATHI_STATIC_PORTS    = test_mode
export ATHI_STATIC_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export ATHI_STATIC_BUFFER   = BUFx6f_ASAP7_75t_L
export ATHI_STATIC_SPAN     = 100

# timing repair at both corners
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_DIR)/athi_port_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_DIR)/athi_port_fast.lib
# Scan shift paths between neighbours on one leaf hold by 10 to 20 ps at the fast corner. A larger margin
# would buffer every one of them.
export HOLD_SLACK_MARGIN    = 5
# Setup on the global routes read 80 ps better than sign-off on the routed top (athi_ll route 3), so repair aims 40 ps
# beyond it.
export SETUP_SLACK_MARGIN   = 40
export TNS_END_PERCENT      = 100

# routed-database ECO (flow/athi_ll/route_eco.tcl) on the extracted wires, rerouting only the nets whose pins
# changed. The router's first pass still visits the whole die (runs/athi_ll_route_5.rst, ECO 2), so every repair
# that needs wires belongs in the global routing hook, and this ECO is for the few endpoints left after it.
# - drivers of nets over the slew or capacitance limit take a stronger size, or a buffer
# - the combinational cells of failing setup paths go from LVT to SLVT, then the launching registers of paths that
#   still fail, unless their hold would drop under the margin
# - endpoints that hold by less than ATHI_ECO_HOLD_MARGIN at either corner get a buffer in front
export ATHI_ECO_SLEW       = 1
export ATHI_ECO_SLEW_MODE  = resize
export ATHI_ECO_SETUP      = 1
export ATHI_ECO_SETUP_REGISTERS = 1
export ATHI_ECO_HOLD       = 1
export ATHI_ECO_HOLD_MARGIN = 3
export ATHI_ECO_REROUTE    = 1
# Three launching registers of the allocator miss setup by 18 to 26 ps at SS after the flavour swaps (athi_ll
# route 6), into endpoints whose clocks arrive 60 to 90 ps earlier than theirs. Each takes its clock from its own
# buffer one balance delay upstream, which gains about 32 ps at SS and 15 ps at FF, where their worst hold was
# 21.5 to 35 ps. The net names are those of clock tree 3's build of route 6.
# The next two launch registers (inject_grant_valid, g_output[0]'s room[3]) move the same way. s1_grant[63] takes
# its clock through a buffer on its own leaf net, about 16 ps later, which the paths into it need and its own paths,
# with 41 ps to spare, allow.
export ATHI_ECO_CLOCK_MOVES = u_xbar_alloc.out_pool\[9\]\$$_DFF_P_ clkdelay_net_559 \
	u_xbar_alloc.inject_grant_class\[0\]\$$_DFF_P_ clkdelay_net_256 \
	u_xbar_alloc.inject_grant_class\[1\]\$$_DFF_P_ clkdelay_net_256 \
	u_xbar_alloc.inject_grant_valid\$$_SDFF_PN0_ clkdelay_net_239 \
	u_xbar_alloc.g_output\[0\].u_tx_arbiter.room\[3\]\$$_SDFF_PN0_ clkdelay_net_335 \
	u_xbar_alloc.s1_grant\[63\]\$$_SDFF_PN0_ clknet_leaf_288_clktrunk_net_0
export ATHI_ECO_CLOCK_MOVE_CELL = BUFx2_ASAP7_75t_L

# The register port's request flops of route 6 were synthesized without their asynchronous clear, which this ECO
# adds (flow/athi_ll/eco_request_clear.tcl). A database synthesized from the present RTL has it, and the step
# leaves it alone. The clear's test-mode input is the static test_mode buffer beside the register port.
export ATHI_ECO_REQUEST_CLEAR = 1
export ATHI_ECO_CLEAR_TEST_NET = static_test_mode_net_1

# Swaps after the routed-database ECO (flow/athi_ll/final_eco.tcl). Sign-off of that ECO's database left
# u_xbar_alloc.out_pool[9] 5.0 ps short into g_output[3]'s room[2], [3] and [6], and inject_grant_valid 2.2 ps
# into s1_grant[79], every cell between them already SLVT. Both launch registers go to SLVT, which in OpenSTA on
# the sign-off's parasitics gains 11.6 and 17.2 ps at SS and costs 4.0 and 5.7 ps of their 27.3 and 43.7 ps of
# hold at FF. The faster out_pool[9] then left its scan successor s1_grant[26] 1.8 ps short of hold at FF, so the
# two clock buffers in front of that register's leaf go to SLVT as well, which clocks it and the leaf's ten other
# registers about 3 ps earlier (hold +1.0 ps, setup unchanged, signoff --only slack on a copy).
export ATHI_FINAL_SWAPS = u_xbar_alloc.out_pool\[9\]\$$_DFF_P_ SDFHx1_ASAP7_75t_SL \
	u_xbar_alloc.inject_grant_valid\$$_SDFF_PN0_ SDFHx1_ASAP7_75t_SL \
	clkdelay_1111 BUFx2_ASAP7_75t_SL \
	clkbuf_leaf_264_clktrunk_net_0 BUFx12_ASAP7_75t_SL

# final report: the flow's drop analysis needs a resistance on M8 and M9
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/athi_ll/supply_rc.tcl
