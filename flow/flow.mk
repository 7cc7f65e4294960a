PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
FLOW_CORES  := 4
TOP_CORES   := 8
# the top's detailed routing, whose result depends on the thread count
TOP_ROUTE_CORES := 14
# the partition's routing and its ECO, at a fixed count for the same reason
PORT_ROUTE_CORES := 12

FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# one work folder for each level; results/asap7/NAME/base below it
orfs = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(PROJECT_DIR)/build/$(1) \
	FLOW_VARIANT=base \
	NUM_CORES=$(or $(2),$(FLOW_CORES)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

athi_port_results = $(PROJECT_DIR)/build/athi_port/results/asap7/athi_port/base
athi_ll_results   = $(PROJECT_DIR)/build/athi_ll/results/asap7/athi_ll/base

.PHONY: athi_port-synth athi_port-floorplan athi_port-place athi_port-check athi_port-cts athi_port-route athi_port-final
athi_port-synth:
	$(call orfs,athi_port) synth

athi_port-floorplan:
	$(call orfs,athi_port) floorplan

athi_port-place:
	$(call orfs,athi_port) place

# holds the placed partition to its floorplan and its constraints; fails on any miss
athi_port-check: athi_port-place
	cd $(PROJECT_DIR) && CHECK_DB=$(athi_port_results)/3_place.odb CHECK_CONFIG=flow/athi_port/config.mk \
		openroad -exit -no_init -threads $(FLOW_CORES) flow/check_floorplan.tcl
	cd $(PROJECT_DIR) && for mode in flow func; do \
		CHECK_DB=$(athi_port_results)/3_place.odb CHECK_SDC=constraints/athi_port.sdc CHECK_MODE=$$mode \
		openroad -exit -no_init -threads $(FLOW_CORES) flow/check_constraints.tcl || exit 1; \
	done

athi_port-cts:
	$(call orfs,athi_port) cts

# detailed routing, then the routed-database ECO (flow/route_eco.tcl), whose repaired placement is routed again
athi_port-route:
	$(call orfs,athi_port,$(PORT_ROUTE_CORES)) route
	$(call orfs,athi_port,$(PORT_ROUTE_CORES)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(call orfs,athi_port,$(PORT_ROUTE_CORES)) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

athi_port-final: athi_port-route
	$(call orfs,athi_port) finish

# timing repair on the placed partition, 3_6_place_repair_timing.odb
.PHONY: athi_port-place-repair
athi_port-place-repair: athi_port-place
	$(call orfs,athi_port) place_repair_timing

# partition views for the top, one corner a session, from the routed partition (ABSTRACT_STAGE = 3_place gives
# early views from the placed one)
ABSTRACT_STAGE ?= 6_final
athi_port_views = $(athi_port_results)/athi_port.lef \
	$(foreach corner,slow typical fast,$(athi_port_results)/athi_port_$(corner).lib)

$(athi_port_results)/3_place.odb:
	$(call orfs,athi_port) place

$(athi_port_results)/6_final.odb:
	$(MAKE) -C $(PROJECT_DIR) athi_port-final

$(athi_port_views) &: $(athi_port_results)/$(ABSTRACT_STAGE).odb $(PROJECT_DIR)/flow/write_abstract.tcl
	for corner in slow typical fast; do \
		$(call orfs,athi_port) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			ABSTRACT_SOURCE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=$$corner || exit 1; \
	done

.PHONY: athi_port-abstract
athi_port-abstract: $(athi_port_views)

# top, with the partitions as hard macros from their views
.PHONY: athi_ll-synth athi_ll-floorplan athi_ll-place
athi_ll-synth: $(athi_port_views)
	$(call orfs,athi_ll,$(TOP_CORES)) synth

athi_ll-floorplan: athi_ll-synth
	$(call orfs,athi_ll,$(TOP_CORES)) floorplan

athi_ll-place: athi_ll-floorplan
	$(call orfs,athi_ll,$(TOP_CORES)) place

# holds the placed top to its floorplan and its constraints; fails on any miss
.PHONY: athi_ll-check
athi_ll-check: athi_ll-place
	cd $(PROJECT_DIR) && CHECK_DB=$(athi_ll_results)/3_place.odb CHECK_CONFIG=flow/athi_ll/config.mk \
		openroad -exit -no_init -threads $(TOP_CORES) flow/check_top_floorplan.tcl
	cd $(PROJECT_DIR) && for mode in flow func; do \
		CHECK_DB=$(athi_ll_results)/3_place.odb CHECK_SDC=constraints/athi_ll.sdc CHECK_MODE=$$mode \
		CHECK_LIBS=$(athi_port_results)/athi_port_slow.lib \
		openroad -exit -no_init -threads $(TOP_CORES) flow/check_constraints.tcl || exit 1; \
	done

# the constraint check seen to fail: the top's constraints without the reset ports' max delay bound
# (tests/cases/athi_ll_reset_unbounded.sdc) must leave the partitions' reset pins unconstrained
.PHONY: athi_ll-check-bad
athi_ll-check-bad: athi_ll-place
	cd $(PROJECT_DIR) && mkdir -p build && { CHECK_DB=$(athi_ll_results)/3_place.odb \
		CHECK_SDC=tests/cases/athi_ll_reset_unbounded.sdc CHECK_MODE=func CHECK_LIBS=$(athi_port_results)/athi_port_slow.lib \
		openroad -exit -no_init -threads $(TOP_CORES) flow/check_constraints.tcl > build/athi_ll-check-bad.log 2>&1; \
		test $$? -ne 0 && grep -q '^ERROR: unconstrained endpoint' build/athi_ll-check-bad.log && \
		echo "bad case fails as it should"; } || { echo "the constraint check passed its bad case"; exit 1; }

.PHONY: athi_ll-cts athi_ll-route athi_ll-final
athi_ll-cts: athi_ll-place
	$(call orfs,athi_ll,$(TOP_CORES)) cts

# detailed routing, then the top's routed-database ECO (flow/athi_ll/route_eco.tcl), which keeps the wires of every
# net that it does not touch, and the last flavour swaps (flow/athi_ll/final_eco.tcl); fill and the routing report
# follow them
athi_ll-route: athi_ll-cts
	rm -f $(athi_ll_results)/5_2_route_pre_eco.odb
	$(call orfs,athi_ll,$(TOP_ROUTE_CORES)) route
	$(call orfs,athi_ll,$(TOP_ROUTE_CORES)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/athi_ll/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(call orfs,athi_ll,$(TOP_CORES)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/athi_ll/final_eco.tcl RUN_LOG_NAME_STEM=5_2_route_final
	$(call orfs,athi_ll,$(TOP_CORES)) do-5_3_fillcell do-5_route do-5_route.sdc

athi_ll-final: athi_ll-route
	$(call orfs,athi_ll,$(TOP_CORES)) finish

# timing repair on the placed top, 3_6_place_repair_timing.odb
.PHONY: athi_ll-place-repair
athi_ll-place-repair: athi_ll-place
	$(call orfs,athi_ll,$(TOP_CORES)) place_repair_timing
