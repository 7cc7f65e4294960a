# The project's own checks beyond sign-off. Each target takes its files from the variables below, which default to
# the sign-off runs and the flow's results; in a SPEF path the word CORNER stands for each corner in turn.
CHECKS_HOME    := $(PROJECT_DIR)/build/checks
FLOW_HOME      ?= /opt/orfs/flow
CHECK_THREADS  ?= 4
checks_port_signoff := $(PROJECT_DIR)/build/signoff/athi_port
checks_top_signoff  := $(PROJECT_DIR)/build/signoff/athi_ll
checks_port_results := $(PROJECT_DIR)/build/athi_port/results/asap7/athi_port/base
checks_top_results  := $(PROJECT_DIR)/build/athi_ll/results/asap7/athi_ll/base

PORT_NETLIST   ?= $(checks_port_signoff)/layout/final.v
PORT_SPEF      ?= $(checks_port_signoff)/parasitics/CORNER.spef
TOP_NETLIST    ?= $(checks_top_signoff)/layout/final.v
TOP_SPEF       ?= $(checks_top_signoff)/parasitics/CORNER.spef
PORT_PLACED_DB ?= $(checks_port_results)/3_place.odb
PORT_DB        ?= $(checks_port_results)/6_final.odb
TOP_DB         ?= $(checks_top_results)/6_final.odb
PORT_REPORT    ?= $(checks_port_signoff)/report.json
TOP_REPORT     ?= $(checks_top_signoff)/report.json

CLOCK_CORNERS  ?= slow typical fast
GRAY_CORNERS   ?= slow typical fast
TIMING_CORNERS ?= slow fast typical
TIMING_MODES   ?= func shift

checks_design = CHECK_PORT_NETLIST=$(PORT_NETLIST) CHECK_PORT_SPEF=$(PORT_SPEF) \
	CHECK_TOP_NETLIST=$(TOP_NETLIST) CHECK_TOP_SPEF=$(TOP_SPEF)
checks_sta = FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: checks check-clocks check-gray check-slvt check-figures check-flat-timing check-views gray-report gray-report-bad
checks: check-clocks check-gray check-slvt check-figures check-flat-timing

# every corner runs, and the target fails after the last if any failed
check-clocks:
	@failed=0; for corner in $(CLOCK_CORNERS); do \
		$(checks_design) CHECK_CORNER=$$corner CHECK_MODE=func CHECK_REPORT=$(CHECKS_HOME)/clock_tree_$$corner.rpt \
			$(checks_sta) $(PROJECT_DIR)/flow/checks/clock_tree.tcl || failed=1; \
	done; exit $$failed

# Gray pointer report for the hand-over, written from the per-corner reports of check-gray:
# make gray-report GRAY_RUN="Sign-off 7"
# A top other than the signed-off one also needs GRAY_TOP_DB, the database its view was written from.
GRAY_HOME      ?= $(CHECKS_HOME)/gray
GRAY_DOC       ?= $(PROJECT_DIR)/doc/handover/gray_buses.rst
GRAY_RUN       ?=
GRAY_COMMIT    ?= $(shell git -C $(PROJECT_DIR) rev-parse --short HEAD)
GRAY_TOP_DB    ?=
GRAY_BUSES     ?= 48
GRAY_EXTRA_SDC ?=

gray_corners = failed=0; for corner in $(GRAY_CORNERS); do \
		rm -f $(GRAY_HOME)/gray_buses_$$corner.rpt; \
		$(checks_design) CHECK_CORNER=$$corner CHECK_MODE=func CHECK_EXTRA_SDC="$(GRAY_EXTRA_SDC)" \
			CHECK_REPORT=$(GRAY_HOME)/gray_buses_$$corner.rpt $(checks_sta) $(PROJECT_DIR)/flow/checks/gray_buses.tcl || failed=1; \
	done

check-gray:
	@$(gray_corners); exit $$failed

gray-report:
	@test -n "$(GRAY_RUN)" || { echo "ERROR: GRAY_RUN must name the run that made the netlists and parasitics"; exit 1; }
	@$(gray_corners); \
	python3 $(PROJECT_DIR)/scripts/gray_report.py --run "$(GRAY_RUN)" --commit "$(GRAY_COMMIT)" --top-db "$(GRAY_TOP_DB)" \
		--expected $(GRAY_BUSES) --output $(GRAY_DOC) \
		$(foreach corner,$(GRAY_CORNERS),$(corner)=$(GRAY_HOME)/gray_buses_$(corner).rpt) || failed=1; \
	exit $$failed

# the report seen to fail: bit 1 of a lane 2 write pointer made 700 ps slow (tests/cases/gray_slow_bit.sdc) must
# fail exactly that pointer, at the slow corner, on the same inputs as gray-report
gray-report-bad:
	@mkdir -p $(GRAY_HOME)/bad; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) gray-report GRAY_CORNERS=slow GRAY_HOME=$(GRAY_HOME)/bad \
		GRAY_DOC=$(GRAY_HOME)/bad/gray_buses.rst GRAY_RUN="bad case" GRAY_EXTRA_SDC=$(PROJECT_DIR)/tests/cases/gray_slow_bit.sdc \
		> $(GRAY_HOME)/bad/gray_report.log 2>&1; \
	test $$? -ne 0 && test -f $(GRAY_HOME)/bad/gray_buses.rst && \
		test "$$(grep -c '^MISS: slow u_port' $(GRAY_HOME)/bad/gray_report.log)" = 1 && \
		grep -q '^MISS: slow u_port[0-7] u_rx_deskew.g_lane\[2\].u_wptr_sync delay' $(GRAY_HOME)/bad/gray_report.log && \
		echo "bad case fails as it should" || { echo "the Gray report passed its bad case"; exit 1; }

check-slvt:
	CHECK_PORT_DB=$(PORT_DB) CHECK_TOP_DB=$(TOP_DB) \
		openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/checks/slvt_share.tcl

check-figures:
	CHECK_PORT_PLACED_DB=$(PORT_PLACED_DB) CHECK_PORT_DB=$(PORT_DB) CHECK_TOP_DB=$(TOP_DB) \
		CHECK_PORT_REPORT=$(PORT_REPORT) CHECK_TOP_REPORT=$(TOP_REPORT) \
		openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/checks/figures.tcl

check-flat-timing:
	@failed=0; for corner in $(TIMING_CORNERS); do for mode in $(TIMING_MODES); do \
		$(checks_design) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
			$(checks_sta) $(PROJECT_DIR)/flow/checks/flat_timing.tcl || failed=1; \
	done; done; exit $$failed

# netlist and estimated parasitics of a database that sign-off has not read yet, for the checks above:
# make check-views VIEW_DB=.../4_cts.odb VIEW_OUT=build/checks/views/athi_port_cts
check-views:
	FLOW_HOME=$(FLOW_HOME) CHECK_DB=$(VIEW_DB) CHECK_OUT=$(abspath $(VIEW_OUT)) CHECK_LIBS="$(VIEW_LIBS)" \
		openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/checks/export_views.tcl
