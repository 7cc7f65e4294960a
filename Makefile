PROJECT_DIR := $(abspath .)
SIGNOFF_CORES := 4

include flow/flow.mk
include flow/scan_flush.mk
include flow/xcheck.mk
include flow/checks.mk
include flow/handoff.mk
include tb/bench.mk
include model/Makefile

RTL_FILES := rtl/common/athi_pkg.sv $(filter-out %/athi_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/port/*.sv)) $(sort $(wildcard rtl/top/*.sv))

.PHONY: ci signoff lint test-gray designs bench bench-port

# the test command that CI runs
ci:
	bash scripts/ci.sh

designs:
	python3 designs/gen_designs.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --timing \
		--top-module athi_ll $(RTL_FILES) rtl/models/fakeregfile_128x64.sv tests/cases/icg_model.sv

test-gray:
	mkdir -p build/tests/eb_gray
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module eb_gray_tb -Mdir build/tests/eb_gray -o Veb_gray_tb \
		rtl/common/athi_pkg.sv rtl/port/rx_lane.sv rtl/common/athi_clock_gate.sv tests/eb_gray_tb.sv tests/cases/icg_model.sv
	build/tests/eb_gray/Veb_gray_tb

bench:
	signoff run signoff/athi_ll.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench-athi_ll

bench-port:
	signoff run signoff/athi_port.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench-athi_port

# both levels to GDS, sign-off and the project's own checks
signoff:
	bash scripts/signoff.sh
