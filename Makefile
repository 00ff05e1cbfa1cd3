# horseshoe-fw top-level make

BUILD ?= build
# Simulation steps and testbench cases run at once. Twelve leaves the rest of a 15-core machine to
# synthesis and to the steps still running when the cases start.
JOBS ?= 12
export BUILD

PACKAGES := rtl/common/hs_pkg.sv rtl/common/hs_ecc_pkg.sv \
  $(filter-out rtl/common/hs_pkg.sv rtl/common/hs_ecc_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
export RTL

.PHONY: all test test-sim test-fpga ci lint pins mutation test-short-ci pack-ci clean-build release

all: test

include $(sort $(wildcard mk/*.mk))

lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal --top-module hs_top rtl/common/hs_lint.vlt tests/lint/vendor.vlt \
	  $(wildcard tests/tb/ecp5/*.sv) $(RTL) > $(BUILD)/lint/lint.log 2>&1; status=$$?; \
	  cat $(BUILD)/lint/lint.log; \
	  if [ $$status -ne 0 ] || grep -q '%Error' $(BUILD)/lint/lint.log; then echo "lint failed"; exit 1; fi; \
	  if grep -q '%Warning' $(BUILD)/lint/lint.log; then echo "lint warnings"; exit 1; fi

# Pin plan against the top-level ports, from an elaborated netlist
YOSYS_ECP5 = $(shell yosys-config --datdir)/ecp5

pins:
	@mkdir -p $(BUILD)/pins
	yosys -q -p "read_verilog -lib $(YOSYS_ECP5)/cells_sim.v; \
	  read_slang --extern-modules -v $(YOSYS_ECP5)/cells_bb.v $(RTL) --top hs_top; \
	  hierarchy -top hs_top; select hs_top; write_json -selected $(BUILD)/pins/hs_top.json"
	python3 flow/check_pins.py --lpf constr/hs_top.lpf --netlist $(BUILD)/pins/hs_top.json

# Planted bugs of the committed table, each caught by its own check
mutation:
	@mkdir -p $(BUILD)/mutation
	python3 tests/mutation/mutate.py run --repository . --scratch $(abspath $(BUILD))/mutation

# Top-level testbench, CI set; cases in the known-miss list still run and are reported
test-short-ci: tb
	KNOWN=tests/cases/known_misses.list JOBS=$(JOBS) tests/tb/run_cases.sh $(TB_BUILD)/top/Vhs_tb_top \
	  tests/cases/short.list $(TB_BUILD)/short $(TB_CASE_TIMEOUT)

# Synthesis and packing run beside the simulations, since neither needs the other. Their output is
# kept in its own log and shown after the simulations end, and either part failing fails the run.
# The simulation steps also run side by side. Each step's output is printed in one piece when it
# ends, and -k lets every step finish, so one failure fails the run without hiding the others. The
# reference model is built first because several steps link it from sub-makes of their own, and the
# top-level testbench is named first because its build and cases take longest.
test:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory test-fpga > $(BUILD)/test-fpga.log 2>&1 & fpga=$$!; \
	  $(MAKE) --no-print-directory -j$(JOBS) ref \
	    && $(MAKE) --no-print-directory -k -j$(JOBS) --output-sync=recurse test-short-ci test-sim; sim=$$?; \
	  wait $$fpga; fpga=$$?; \
	  echo "== synthesis, packing and flow checks"; cat $(BUILD)/test-fpga.log; \
	  [ $$sim -eq 0 ] || echo "simulation checks failed"; [ $$fpga -eq 0 ] || echo "synthesis and flow checks failed"; \
	  [ $$sim -eq 0 ] && [ $$fpga -eq 0 ]

test-sim: lint reftest unit unit-sdram unit-flow-cases test-short-ci pins mutation

test-fpga: pack-ci fpga-checks

# Whole-design synthesis and packing for CI. A design that does not fit is a listed known miss,
# reported with its utilisation; any other packing failure fails the run.
pack-ci: synth
	@$(MAKE) --no-print-directory pack > $(BUILD)/pack-ci.log 2>&1; status=$$?; \
	  grep -E '^(check_pins|check_utilisation|TRELLIS_|DP16KD|MULT18|EHXPLLL)' $(BUILD)/pack-ci.log; \
	  if [ $$status -eq 0 ]; then echo "pack: the design fits the device"; \
	  elif grep -q '^check_utilisation: TRELLIS' $(BUILD)/pack-ci.log \
	    && ! grep -q '^ERROR' $(BUILD)/fpga/pack.log; then \
	    echo "known miss, listed in README: the design does not fit the LFE5U-85F"; \
	  else tail -n 30 $(BUILD)/pack-ci.log; echo "pack failed"; exit 1; fi
