# Trigger card build and test

SHELL := /bin/bash
PYTHON ?= python3
STAGE := $(PYTHON) tools/stage.py
export PYTHONPATH := $(CURDIR)/model

# 36-bit block RAM word order of the synthesized netlist, yosys or exchanged
EBR_WORD_ORDER ?= yosys
export EBR_WORD_ORDER

.PHONY: full-set capture-depth capture-depth-selftest tb-top-capture-depth test test-set test-units docs-check lint lint-selftest model-tests cases cases-check pins pins-check pins-selftest model protocol-tests tb-ethernet tb-ethernet-icarus cardctl-tests tb-builder seed-ooc tb-engine engine-ooc builder-ooc tb-top tb-top-full tb-top-release tb-top-selftest tb-top-icarus mutants ci-build full full-pnr full-pnr-exchanged sim-model-tests control-tests control-lockstep top-tests

# CI entry point: the independent targets side by side, each log kept whole
TEST_JOBS ?= 8
test:
	$(MAKE) -j$(TEST_JOBS) --output-sync=target test-set

# Longest first, so that synthesis starts at once
test-set: ci-build mutants test-units

test-units: docs-check lint lint-selftest model-tests cases-check pins-check pins-selftest protocol-tests tb-ethernet tb-ethernet-icarus cardctl-tests tb-builder tb-engine sim-model-tests sim-device-models flow-checks tb-lane tb-spy spy-tests tb-capture capture-tests tb-flash flash-tests io-budgets-tests control-tests top-tests tb-top tb-top-selftest

# Bit-exact model
model-tests:
	$(PYTHON) tests/model/run_tests.py

cases:
	$(PYTHON) tools/gen_weights.py
	$(PYTHON) tools/gen_cases.py

cases-check:
	$(PYTHON) tools/gen_weights.py --check
	$(PYTHON) -m trigger_model run --check $(filter-out tests/cases/units/,$(wildcard tests/cases/*/))

# Frozen pin plan
pins:
	$(PYTHON) tools/pinplan/gen_pinplan.py

pins-check:
	$(PYTHON) tools/pinplan/check_pins.py constraints/card.lpf constraints/pins.frozen

pins-selftest:
	$(PYTHON) tests/pinplan/run_tests.py

# Protocol models, outside CI
model:
	tools/install_packages.sh full
	model/murphi/run_models.sh

protocol-tests:
	$(PYTHON) tests/protocol/run_tests.py

# Ethernet control unit
tb-ethernet:
	$(PYTHON) tb/ethernet/run_tb.py
	$(PYTHON) tb/ethernet/lut_levels.py ethernet --build build/lut_levels_ethernet

# Four-state, own build folder so that it can run beside tb-ethernet
# Both simulators must give the same replies cycle for cycle
tb-ethernet-icarus: tb-ethernet
	$(PYTHON) tb/ethernet/run_tb.py --simulator icarus --build build/ethernet/tb_icarus
	$(PYTHON) tb/ethernet/compare_runs.py

cardctl-tests:
	$(PYTHON) tb/ethernet/test_cardctl.py

# Event builder
tb-builder:
	$(PYTHON) tb/builder/run_builder_tb.py

seed-ooc:
	sh flow/seed_ooc/run.sh

builder-ooc:
	sh flow/builder_ooc/run.sh

# Network engine
tb-engine:
	$(MAKE) -C tb/engine test

engine-ooc:
	$(MAKE) -C flow/engine_ooc -j2

# Top-level testbench
tb-top:
	$(PYTHON) tb/top/run_tb.py --ci

tb-top-full:
	$(PYTHON) tb/top/run_tb.py

# Full-length busy and spy runs for a release, outside CI
tb-top-release:
	TB_TOP_BUILD=$(CURDIR)/build/tb_top_release $(PYTHON) tb/top/run_tb.py --release

# Own build folder, so that it can run beside tb-top
tb-top-selftest:
	TB_TOP_BUILD=$(CURDIR)/build/tb_top_selftest $(PYTHON) tb/top/run_tb.py --self-test

tb-top-icarus:
	$(PYTHON) tb/top/run_tb.py --icarus

# Planted faults, each must make its check fail
mutants:
	$(PYTHON) tools/mutation/run.py --jobs 4

# Whole design: synthesis and packing in CI, place and route and bitstream
# at full size, because one nextpnr run takes about an hour.
ci-build:
	flow/ci_build.sh

full-pnr:
	$(STAGE) full-pnr --inputs rtl sim constraints flow tests/cases/weights_synthetic.djw tools/engine_image.py \
	  tools/builder_image.py --outputs build/full/seed5/trigger_top.bit -- env EBR_WORD_ORDER=$(EBR_WORD_ORDER) flow/full.sh 5 1 3 4

# The other 36-bit block RAM word order on the committed seed, every clock met
full-pnr-exchanged:
	$(STAGE) full-pnr-exchanged --inputs rtl sim constraints flow tests/cases/weights_synthetic.djw tools/engine_image.py \
	  tools/builder_image.py --outputs build/full_exchanged/seed5/trigger_top.bit -- env EBR_WORD_ORDER=exchanged \
	  BUILD=$(CURDIR)/build/full_exchanged FULL_LEAST_MARGIN= flow/full.sh 5

# Every full-size result from the committed files, side by side, longest
# first. Keep going past a failure so that every result is made, and fail at
# the end.
FULL_JOBS ?= 6
full:
	tools/install_packages.sh full
	$(MAKE) -k -j$(FULL_JOBS) --output-sync=target full-set

full-set: full-pnr full-pnr-exchanged netlist-smoke netlist-smoke-exchanged multiboot tb-top-capture-depth tb-top-release capture-depth capture-depth-selftest lane-ooc engine-ooc tb-top-full coverage-full builder-ooc seed-ooc fourstate model cases-check tb-lane-selftest tb-spy-selftest tb-capture-selftest io-budgets

# Lint of the whole design
lint:
	$(PYTHON) flow/lint.py

lint-selftest:
	bash tests/lint/run_tests.sh

# Primitive models, control unit and top-level smoke tests
sim-model-tests:
	sim/ecp5/tests/run_model_tests.sh

control-tests:
	rtl/control/tests/run_control_tests.sh
	$(PYTHON) tb/ethernet/lut_levels.py control

# Control unit cycle for cycle against its copy at CONTROL_REFERENCE, outside CI
CONTROL_REFERENCE ?= 3353d69
control-lockstep:
	rtl/control/tests/run_lockstep.sh $(CONTROL_REFERENCE) 1 2 3 4

top-tests:
	rtl/top/tests/run_top_tests.sh

# Lane side alone, its planted faults, and its timing out of context
.PHONY: tb-lane tb-lane-selftest lane-ooc
tb-lane:
	$(PYTHON) tb/lane/run_lane_tests.py
	tb/lane/run_scan_join.sh
	$(PYTHON) tb/lane/run_setting_test.py
	$(PYTHON) tb/lane/run_release_write.py

tb-lane-selftest:
	$(PYTHON) tb/lane/plant_bugs.py

lane-ooc:
	sh flow/lane_ooc/run_ooc.sh 1 2 3

# Spy and playback unit, its planted faults and the host module
.PHONY: tb-spy tb-spy-selftest spy-tests
tb-spy:
	$(PYTHON) tb/spy/run_spy_tests.py

tb-spy-selftest:
	$(PYTHON) tb/spy/plant_bugs.py

spy-tests:
	$(PYTHON) tests/spy/test_spy.py
	$(PYTHON) tb/spy/lut_levels.py

# HyperRAM capture unit, its planted faults and the host module
.PHONY: tb-capture tb-capture-selftest capture-tests io-budgets-tests io-budgets
tb-capture:
	$(PYTHON) tb/capture/run_tb.py

tb-capture-selftest:
	$(PYTHON) tb/capture/run_tb.py --self-test

capture-tests:
	$(PYTHON) tests/capture/test_capture.py

# Capture to the full depth, outside CI: the unit alone fills the whole
# memory, the top level captures 1,000 records through the pins
.PHONY: capture-depth capture-depth-selftest tb-top-capture-depth
capture-depth:
	$(PYTHON) tb/capture/run_tb.py --full-depth

capture-depth-selftest:
	$(PYTHON) tb/capture/run_tb.py --full-depth --self-test --build build/capture/tb_selftest

tb-top-capture-depth:
	TB_TOP_BUILD=$(CURDIR)/build/tb_top_depth $(PYTHON) tb/top/run_tb.py --capture-depth

# Flash updater against the flash model, and its host module
.PHONY: tb-flash flash-tests multiboot
tb-flash:
	$(PYTHON) tb/flash/run_tb.py

flash-tests:
	$(PYTHON) tests/flash/test_flash.py
	$(PYTHON) tb/ethernet/lut_levels.py flash

# Fallback image and the multiboot flash image around a primary bitstream
multiboot: full-pnr
	flow/multiboot.sh build/full/seed5/trigger_top.bit

# Interface budgets: the checker's own tests in CI, the budget itself at a release
io-budgets-tests:
	$(PYTHON) tests/io_budgets/run_tests.py

io-budgets:
	$(PYTHON) tools/io_budgets.py --doc doc/io_budgets.rst

# Timing and utilization checks of the flow, on good and bad reports
.PHONY: flow-checks
flow-checks:
	tests/flow/run_flow_checks.sh

# Documents parse, page references resolve, weight tables follow the schedule
docs-check:
	$(PYTHON) tools/check_docs.py doc
	$(PYTHON) tools/weight_placement.py --check

# HyperRAM and configuration flash models
.PHONY: sim-device-models
sim-device-models:
	tests/sim_hyperram/run_hyperram_tests.sh
	tests/sim_flash/run_flash_tests.sh

# Line coverage, four-state run and netlist smoke test, outside CI
.PHONY: coverage coverage-full fourstate netlist-smoke netlist-smoke-exchanged

coverage:
	$(PYTHON) tb/coverage/run_coverage.py --set ci --directed

coverage-full:
	$(PYTHON) tb/coverage/run_coverage.py --set full --directed

fourstate:
	$(PYTHON) tb/fourstate/run_fourstate.py

netlist-smoke:
	$(PYTHON) tb/netlist/run_netlist.py --order $(EBR_WORD_ORDER)

netlist-smoke-exchanged:
	$(PYTHON) tb/netlist/run_netlist.py --order exchanged
