export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR     = $(PROJECT_DIR)/flow

export DESIGN_NAME     = athi_port
export DESIGN_NICKNAME = athi_port
export PLATFORM        = asap7

# synthesis
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/common/athi_pkg.sv \
                        $(filter-out %/athi_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/port/*.sv))
export SDC_FILE                = $(PROJECT_DIR)/constraints/athi_port.sdc
export ATHI_SDC                = $(SDC_FILE)
export SYNTH_HDL_FRONTEND      = slang
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 0

# the register file's Verilog model has other ports, so it stays a black box from its Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export DIE_AREA            ?= 0 0 112.32 93.96
export CORE_AREA           ?= 1.08 1.08 111.24 92.88
export FOOTPRINT_TCL        = $(FLOW_DIR)/athi_port/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/athi_port/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export PDN_TCL              = $(FLOW_DIR)/athi_port/pdn.tcl
export ATHI_M5_STRAP        = 0.300 0.12 0.072 5.4
export MAX_ROUTING_LAYER    = M6
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl

# placement
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/athi_port/post_global_place.tcl
export ATHI_PINNED_OUTPUTS  = tx_data* tx_ctl*
export ATHI_SCAN_CHAINS     = {core_clk {0 1 2}} {rx_lclk0 3} {rx_lclk1 4} {rx_lclk2 5} {rx_lclk3 6} {tx_pclk 7}
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# clock tree
# Clock gates are the tree's macro sinks, four at most within 10 um, so that each gate leaf's net stays short.
# Every clock net's root buffer is a BUFx12f, since below the gearbox and staging gates it drives up to 16 leaf
# buffers.
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                              -root_buf BUFx12f_ASAP7_75t_L -macro_clustering_size 4 -macro_clustering_max_diameter 10
export ATHI_MACRO_CLOCK_PINS = fakeregfile_128x64:wclk fakeregfile_128x64:rclk
export ATHI_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL          = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/cts_post.tcl
export ATHI_BALANCE_TOLERANCE = 20
export ATHI_BALANCE_CELL    = BUFx2_ASAP7_75t_L
export ATHI_BALANCE_MACROS  =

# timing repair at both corners
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Scan shift paths between neighbours on one leaf hold by 10 to 20 ps at the fast corner. A larger margin
# would buffer every one of them.
export HOLD_SLACK_MARGIN    = 5
export SETUP_SLACK_MARGIN   = 0
export TNS_END_PERCENT      = 100

# routed-database ECO (flow/route_eco.tcl) and fill
# The register files' hard strips keep cells off the pins' escape tracks during placement and repair; fill
# goes into them, or the wells beside them would have no tap (sign-off's lvs on the first routed pass).
export PRE_FILLCELL_TCL     = $(FLOW_DIR)/fill_strips.tcl

# views for the top
# The supply pin stripes of the abstract are written in pieces of the top's M7 strap pitch (flow/write_abstract.tcl):
# the top's grid analysis draws a block's current from the middle of each pin shape.
export ATHI_SUPPLY_PIN_PIECE = 10.8
