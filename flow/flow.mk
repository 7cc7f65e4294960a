PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
FLOW_CORES  := 4
TOP_CORES   := 8
# the top's detailed routing, whose result depends on the thread count
TOP_ROUTE_CORES := 14
# the partition's routing and its ECO, at a fixed count for the same reason
PORT_ROUTE_CORES := 12

FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# one work folder for each level, or the one named third; results/asap7/NAME/base below it
orfs = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(PROJECT_DIR)/build/$(or $(3),$(1)) \
	FLOW_VARIANT=base \
	NUM_CORES=$(or $(2),$(FLOW_CORES)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# The partition's targets build into build/$(athi_port_work) from $(athi_port_rtl) when these are given
athi_port_work    ?= athi_port
athi_port_results  = $(PROJECT_DIR)/build/$(athi_port_work)/results/asap7/athi_port/base
athi_ll_results    = $(PROJECT_DIR)/build/athi_ll/results/asap7/athi_ll/base
port_orfs = $(call orfs,athi_port,$(1),$(athi_port_work)) $(if $(athi_port_rtl),VERILOG_FILES="$(athi_port_rtl)")

# The top's database is route 6. It was synthesized from the RTL before its routed-database ECO, which
# eco/route6_rtl.patch turns into the present RTL, on the views of a partition built from that RTL, and the ECO
# brings it to the present RTL. build/route6/rtl is rtl/ with the patch taken back out, and must equal the files
# listed in eco/route6_rtl.sha256 (sha256sum of every file of rtl/ at commit e0ceb55). Only files whose content differs are written, so the flow's date rules keep what
# is built. The partition of route 6 is built from it into build/athi_port_route6.
route6_rtl          = $(PROJECT_DIR)/build/route6/rtl
route6_port_results = $(PROJECT_DIR)/build/athi_port_route6/results/asap7/athi_port/base
route6_files = $(patsubst $(PROJECT_DIR)/rtl/%,$(route6_rtl)/%,$(PROJECT_DIR)/rtl/common/athi_pkg.sv \
	$(filter-out %/athi_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/$(1)/*.sv)))
route6_port_views = $(route6_port_results)/athi_port.lef \
	$(foreach corner,slow typical fast,$(route6_port_results)/athi_port_$(corner).lib)

.PHONY: route6-rtl athi_port-route6
route6-rtl:
	rm -rf $(PROJECT_DIR)/build/route6/patched
	mkdir -p $(PROJECT_DIR)/build/route6/patched $(route6_rtl)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/build/route6/patched/
	patch -R -p1 -F0 --no-backup-if-mismatch -s -d $(PROJECT_DIR)/build/route6/patched < $(PROJECT_DIR)/eco/route6_rtl.patch
	rsync -rc --delete $(PROJECT_DIR)/build/route6/patched/rtl/ $(route6_rtl)/
	cd $(PROJECT_DIR)/build/route6 && sha256sum --quiet --strict -c $(PROJECT_DIR)/eco/route6_rtl.sha256
	test "$$(cd $(route6_rtl) && find . -type f | wc -l)" = "$$(grep -c . $(PROJECT_DIR)/eco/route6_rtl.sha256)"

athi_port-route6: route6-rtl
	$(MAKE) -C $(PROJECT_DIR) athi_port-abstract ABSTRACT_STAGE=6_final athi_port_work=athi_port_route6 \
		athi_port_rtl="$(call route6_files,port)"

.PHONY: athi_port-synth athi_port-floorplan athi_port-place athi_port-check athi_port-cts athi_port-route athi_port-final
athi_port-synth:
	$(call port_orfs) synth

athi_port-floorplan:
	$(call port_orfs) floorplan

athi_port-place:
	$(call port_orfs) place

# holds the placed partition to its floorplan and its constraints; fails on any miss
athi_port-check: athi_port-place
	cd $(PROJECT_DIR) && CHECK_DB=$(athi_port_results)/3_place.odb CHECK_CONFIG=flow/athi_port/config.mk \
		openroad -exit -no_init -threads $(FLOW_CORES) flow/check_floorplan.tcl
	cd $(PROJECT_DIR) && for mode in flow func; do \
		CHECK_DB=$(athi_port_results)/3_place.odb CHECK_SDC=constraints/athi_port.sdc CHECK_MODE=$$mode \
		openroad -exit -no_init -threads $(FLOW_CORES) flow/check_constraints.tcl || exit 1; \
	done

athi_port-cts:
	$(call port_orfs) cts

# The tree at FLOW_CORES, then detailed routing, the routed-database ECO (flow/route_eco.tcl) and the routing of
# its repaired placement at PORT_ROUTE_CORES. The ECO writes 4_cts.odb, so it and the second routing run once for
# each first routing (stamp in the results, newer than the routing's log once both have run).
athi_port_logs = $(PROJECT_DIR)/build/$(athi_port_work)/logs/asap7/athi_port/base

athi_port-route: athi_port-cts
	$(call port_orfs,$(PORT_ROUTE_CORES)) route
	if [ ! -e $(athi_port_results)/route_eco.done ] || [ $(athi_port_logs)/5_2_route.log -nt $(athi_port_results)/route_eco.done ]; then \
		$(call port_orfs,$(PORT_ROUTE_CORES)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco && \
		$(call port_orfs,$(PORT_ROUTE_CORES)) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
		touch $(athi_port_results)/route_eco.done; \
	fi

athi_port-final: athi_port-route
	$(call port_orfs) finish

# timing repair on the placed partition, 3_6_place_repair_timing.odb
.PHONY: athi_port-place-repair
athi_port-place-repair: athi_port-place
	$(call port_orfs) place_repair_timing

# partition views for the top, one corner a session, from the routed partition (ABSTRACT_STAGE = 3_place gives
# early views from the placed one)
ABSTRACT_STAGE ?= 6_final
athi_port_views = $(athi_port_results)/athi_port.lef \
	$(foreach corner,slow typical fast,$(athi_port_results)/athi_port_$(corner).lib)

$(athi_port_results)/3_place.odb:
	$(call port_orfs) place

$(athi_port_results)/6_final.odb:
	$(MAKE) -C $(PROJECT_DIR) athi_port-final

$(athi_port_views) &: $(athi_port_results)/$(ABSTRACT_STAGE).odb $(PROJECT_DIR)/flow/write_abstract.tcl
	for corner in slow typical fast; do \
		$(call port_orfs) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			ABSTRACT_SOURCE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=$$corner || exit 1; \
	done

.PHONY: athi_port-abstract
athi_port-abstract: $(athi_port_views)

# The top of route 6, with the partitions as hard macros from route 6's views, up to its routed-database ECO. Every
# step gets the same RTL and views, so that the flow's date rules never reach the present ones.
route6_top = VERILOG_FILES="$(call route6_files,top)" PARTITION_DIR=$(route6_port_results)

ifneq ($(athi_port_work),athi_port_route6)
$(route6_port_views):
	$(MAKE) -C $(PROJECT_DIR) athi_port-route6
endif

.PHONY: athi_ll-synth athi_ll-floorplan athi_ll-place
athi_ll-synth: route6-rtl $(route6_port_views)
	$(call orfs,athi_ll,$(TOP_CORES)) $(route6_top) synth

athi_ll-floorplan: athi_ll-synth
	$(call orfs,athi_ll,$(TOP_CORES)) $(route6_top) floorplan

athi_ll-place: athi_ll-floorplan
	$(call orfs,athi_ll,$(TOP_CORES)) $(route6_top) place

# The top synthesized from the present RTL on the present partition's views, into build/athi_ll_rtl: the netlist that
# the routed-database ECO must match, and CI's early netlist.
.PHONY: athi_ll-rtl-synth
athi_ll-rtl-synth: $(athi_port_views)
	$(call orfs,athi_ll,$(TOP_CORES),athi_ll_rtl) synth

# holds the placed top to its floorplan and its constraints; fails on any miss
.PHONY: athi_ll-check
athi_ll-check: athi_ll-place
	cd $(PROJECT_DIR) && CHECK_DB=$(athi_ll_results)/3_place.odb CHECK_CONFIG=flow/athi_ll/config.mk \
		openroad -exit -no_init -threads $(TOP_CORES) flow/check_top_floorplan.tcl
	cd $(PROJECT_DIR) && for mode in flow func; do \
		CHECK_DB=$(athi_ll_results)/3_place.odb CHECK_SDC=constraints/athi_ll.sdc CHECK_MODE=$$mode \
		CHECK_LIBS=$(route6_port_results)/athi_port_slow.lib \
		openroad -exit -no_init -threads $(TOP_CORES) flow/check_constraints.tcl || exit 1; \
	done

# the constraint check seen to fail: the top's constraints without the reset ports' max delay bound
# (tests/cases/athi_ll_reset_unbounded.sdc) must leave the partitions' reset pins unconstrained
.PHONY: athi_ll-check-bad
athi_ll-check-bad: athi_ll-place
	cd $(PROJECT_DIR) && mkdir -p build && { CHECK_DB=$(athi_ll_results)/3_place.odb \
		CHECK_SDC=tests/cases/athi_ll_reset_unbounded.sdc CHECK_MODE=func CHECK_LIBS=$(route6_port_results)/athi_port_slow.lib \
		openroad -exit -no_init -threads $(TOP_CORES) flow/check_constraints.tcl > build/athi_ll-check-bad.log 2>&1; \
		test $$? -ne 0 && grep -q '^ERROR: unconstrained endpoint' build/athi_ll-check-bad.log && \
		echo "bad case fails as it should"; } || { echo "the constraint check passed its bad case"; exit 1; }

.PHONY: athi_ll-cts athi_ll-route athi_ll-final
athi_ll-cts: athi_ll-place
	$(call orfs,athi_ll,$(TOP_CORES)) $(route6_top) cts

# Global routing, a check that the ECO lists hold on it (flow/athi_ll/eco_names.tcl), detailed routing and the
# top's routed-database ECO (flow/athi_ll/route_eco.tcl), which keeps the wires of every net that it does not touch,
# on route 6's views. The last flavour swaps and the present partition's view (flow/athi_ll/final_eco.tcl), fill,
# the routing report, the final report and GDS follow on the present partition, with targets that check no dates.
# Both ECOs edit 5_2_route.odb in place, so each runs once for each detailed routing (stamps in the results).
athi_ll_logs = $(PROJECT_DIR)/build/athi_ll/logs/asap7/athi_ll/base

athi_ll-route: athi_ll-cts
	$(call orfs,athi_ll,$(TOP_ROUTE_CORES)) $(route6_top) grt
	$(call orfs,athi_ll,$(TOP_CORES)) $(route6_top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/athi_ll/eco_names.tcl \
		RUN_LOG_NAME_STEM=5_1_eco_names ECO_NAMES_DB=$(athi_ll_results)/5_1_grt.odb
	$(call orfs,athi_ll,$(TOP_ROUTE_CORES)) $(route6_top) route
	if [ ! -e $(athi_ll_results)/route_eco.done ] || [ $(athi_ll_logs)/5_2_route.log -nt $(athi_ll_results)/route_eco.done ]; then \
		rm -f $(athi_ll_results)/5_2_route_pre_eco.odb $(athi_ll_results)/final_eco.done && \
		$(call orfs,athi_ll,$(TOP_ROUTE_CORES)) $(route6_top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/athi_ll/route_eco.tcl \
			RUN_LOG_NAME_STEM=5_2_route_eco && \
		touch $(athi_ll_results)/route_eco.done; \
	fi

athi_ll-final: athi_ll-route $(athi_port_views)
	if [ ! -e $(athi_ll_results)/final_eco.done ]; then \
		$(call orfs,athi_ll,$(TOP_CORES)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/athi_ll/final_eco.tcl \
			RUN_LOG_NAME_STEM=5_2_route_final && \
		touch $(athi_ll_results)/final_eco.done; \
	fi
	$(call orfs,athi_ll,$(TOP_CORES)) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# timing repair on the placed top, 3_6_place_repair_timing.odb
.PHONY: athi_ll-place-repair
athi_ll-place-repair: athi_ll-place
	$(call orfs,athi_ll,$(TOP_CORES)) $(route6_top) place_repair_timing
