# Top-level testbench: Verilator build and case runs, Icarus four-state reset check

TB_BUILD := $(BUILD)/tb
TB_JOBS ?= 6
TB_CASE_TIMEOUT ?= 900

TB_MODELS := tests/tb/hs_tb_pkg.sv tests/tb/hs_tb_board.sv tests/tb/hs_tb_rgmii_phy.sv \
  tests/tb/hs_tb_sdram.sv tests/tb/hs_tb_spi_master.sv
TB_CELLS := $(sort $(wildcard tests/tb/ecp5/*.sv))
TB_SOURCES := $(RTL) $(TB_EXTRA) model/ref/hs_ref_dpi.sv $(TB_MODELS) $(TB_CELLS) tests/tb/hs_tb_top.sv
TB_INCLUDES := tests/tb/hs_tb_env.svh tests/tb/hs_tb_probes.svh $(sort $(wildcard tests/cases/*.svh))
TB_MODEL_CC := model/ref/hs_ref_dpi.cc model/ref/hs_ref_model.cc model/ref/hs_ref_format.cc
# The testbench's initial block, with every case inlined, is one C++ file that alone takes about
# three minutes to compile. Sixteen groups keep it in a group of its own, so the rest of the model
# compiles beside it rather than after it. Under a make with a jobserver Verilator drops its own -j
# and waits for free job slots, so -j is passed to its make as well to give this build, the longest
# step of make test, its own TB_JOBS.
TB_VERILATOR := verilator --binary --timing --timescale 1ns/1fs -j $(TB_JOBS) --output-groups 16 -Wno-fatal -Wno-lint \
  -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -MAKEFLAGS "-j $(TB_JOBS) OPT_FAST=-O1 OPT_SLOW=-O1"

TB_SELFTEST := $(TB_MODELS) tests/tb/selftest/hs_tb_spi_responder.sv tests/tb/selftest/hs_tb_selftest.sv

.PHONY: tb tb-selftest tb-standin test-standin test-short test-long test-four-state test-planted

tb: $(TB_BUILD)/top/Vhs_tb_top

$(TB_BUILD)/top/Vhs_tb_top: $(TB_SOURCES) $(TB_INCLUDES) $(TB_MODEL_CC) model/ref/hs_ref.h
	@mkdir -p $(TB_BUILD)/top
	@test -n "$$(grep -l '^module hs_top' rtl/top/*.sv 2>/dev/null)" || { echo "hs_top is missing"; exit 1; }
	$(TB_VERILATOR) --top-module hs_tb_top -Mdir $(TB_BUILD)/top -Itests/tb -Itests/cases \
	  -CFLAGS "-I$(CURDIR)/model/ref -std=c++17" $(TB_SOURCES) $(TB_MODEL_CC) > $(TB_BUILD)/top/build.log 2>&1 \
	  || { grep -A4 '%Error' $(TB_BUILD)/top/build.log | head -n 60; tail -n 20 $(TB_BUILD)/top/build.log; exit 1; }

# CI set, short frames; prints "N passed, N failed" last and fails on any miss
test-short: tb
	tests/tb/run_cases.sh $(TB_BUILD)/top/Vhs_tb_top tests/cases/short.list $(TB_BUILD)/short $(TB_CASE_TIMEOUT)

test-long: tb
	tests/tb/run_cases.sh $(TB_BUILD)/top/Vhs_tb_top tests/cases/long.list $(TB_BUILD)/long 36000

test-sim: tb-selftest

# Every fault planted in the model self-test must be caught.
tb-selftest: $(TB_BUILD)/selftest/Vhs_tb_selftest
	$< +fault=none | grep -q "PASS selftest" || { echo "selftest failed"; exit 1; }
	for fault in fcs gap frame_gap preamble runt power_up trp mode trcd twr tras tras_max trrd trfc open_bank closed upset refresh spi_corrupt; do \
	  if $< +fault=$$fault | grep -q "PASS selftest"; then echo "fault $$fault not caught"; exit 1; fi; \
	  echo "fault $$fault caught"; \
	done

$(TB_BUILD)/selftest/Vhs_tb_selftest: $(TB_SELFTEST)
	@mkdir -p $(TB_BUILD)/selftest
	$(TB_VERILATOR) --top-module hs_tb_selftest -Mdir $(TB_BUILD)/selftest $(TB_SELFTEST) > $(TB_BUILD)/selftest/build.log 2>&1 \
	  || { tail -n 30 $(TB_BUILD)/selftest/build.log; exit 1; }

# Icarus cannot read the RTL's SystemVerilog, so it runs on the netlist that yosys elaborates
# from it (processes and hierarchy only, no technology mapping), with the ECP5 cell models. The
# netlist takes the simulation side of the SDRAM I/O registers, which resets them to the same
# values as the I/O cells of the synthesis side.
TB_FOUR_STATE := $(TB_BUILD)/four_state

$(TB_FOUR_STATE)/hs_top.v: $(RTL)
	@mkdir -p $(TB_FOUR_STATE)
	@test -n "$$(grep -l '^module hs_top' rtl/top/*.sv 2>/dev/null)" || { echo "hs_top is missing"; exit 1; }
	yosys -q -l $(TB_FOUR_STATE)/yosys.log -p "read_slang --no-synthesis-define \
	  -v $(shell yosys-config --datdir)/ecp5/cells_bb.v $(RTL) --top hs_top; proc; flatten; bwmuxmap; opt_clean; \
	  write_verilog -noattr $@"

test-four-state: $(TB_FOUR_STATE)/hs_top.v tests/tb/hs_tb_four_state.sv $(TB_CELLS)
	iverilog -g2012 -o $(TB_FOUR_STATE)/four_state.vvp -s hs_tb_four_state tests/tb/hs_tb_four_state.sv \
	  $(TB_FOUR_STATE)/hs_top.v $(TB_CELLS)
	vvp -n $(TB_FOUR_STATE)/four_state.vvp | tee $(TB_FOUR_STATE)/run.log
	grep -q "^PASS four_state" $(TB_FOUR_STATE)/run.log

# Each check of the top-level testbench must be seen to fail: one case runs with each planted
# fault (a corrupted egress byte, a flipped model verdict, a changed descriptor field, a 300 ns
# latency limit, an SDRAM model stricter than the part, a wrong counter, a flipped table bit, a
# time limit that cannot be met) and must fail every time.
TB_PLANTS := egress_byte verdict descriptor latency sdram_trcd counter table

# The port cases' own checks, planted at a gap wide enough for the receive writer: a frame queued
# too late to keep its gap, and a frame of no flow where every frame should be forwarded.
TB_GAP_PLANTS := late_gap dead_flow

test-planted: tb
	@mkdir -p $(TB_BUILD)/planted
	@for plant in $(TB_PLANTS); do \
	  if $(TB_BUILD)/top/Vhs_tb_top +case=udp_icmp_flows +plant=$$plant > $(TB_BUILD)/planted/$$plant.log 2>&1 \
	     && grep -q "^PASS" $(TB_BUILD)/planted/$$plant.log; then echo "plant $$plant not caught"; exit 1; fi; \
	  echo "plant $$plant caught: $$(grep -m 1 ERROR $(TB_BUILD)/planted/$$plant.log)"; \
	done
	@if $(TB_BUILD)/top/Vhs_tb_top +case=udp_icmp_flows +time_limit_us=100 > $(TB_BUILD)/planted/time.log 2>&1 \
	   && grep -q "^PASS" $(TB_BUILD)/planted/time.log; then echo "time limit not caught"; exit 1; fi
	@echo "plant time_limit caught"
	@for plant in $(TB_GAP_PLANTS); do \
	  if $(TB_BUILD)/top/Vhs_tb_top +case=rx_gap_short_frame +port_gap=40 +plant=$$plant > $(TB_BUILD)/planted/$$plant.log 2>&1 \
	     && grep -q "^PASS" $(TB_BUILD)/planted/$$plant.log; then echo "plant $$plant not caught"; exit 1; fi; \
	  echo "plant $$plant caught: $$(grep -m 1 ERROR $(TB_BUILD)/planted/$$plant.log)"; \
	done

# The testbench against a stand-in top with the real ports, crossbar and switches and engines that
# take their verdicts from the model. It checks the testbench, not the design.
TB_STANDIN_SOURCES := $(filter-out rtl/top/%,$(RTL)) model/ref/hs_ref_dpi.sv $(TB_MODELS) $(TB_CELLS) \
  tests/tb/selftest/hs_tb_spi_responder.sv tests/tb/standin/hs_top.sv tests/tb/hs_tb_top.sv

tb-standin: $(TB_BUILD)/standin/Vhs_tb_top

$(TB_BUILD)/standin/Vhs_tb_top: $(TB_STANDIN_SOURCES) $(TB_INCLUDES) $(TB_MODEL_CC) model/ref/hs_ref.h
	@mkdir -p $(TB_BUILD)/standin
	$(TB_VERILATOR) --top-module hs_tb_top -Mdir $(TB_BUILD)/standin -Itests/tb -Itests/cases -DHS_TB_STANDIN \
	  -CFLAGS "-I$(CURDIR)/model/ref -std=c++17" $(TB_STANDIN_SOURCES) $(TB_MODEL_CC) > $(TB_BUILD)/standin/build.log 2>&1 \
	  || { grep -A4 '%Error' $(TB_BUILD)/standin/build.log | head -n 60; tail -n 20 $(TB_BUILD)/standin/build.log; exit 1; }

test-standin: tb-standin
	tests/tb/run_cases.sh $(TB_BUILD)/standin/Vhs_tb_top tests/cases/standin.list $(TB_BUILD)/standin/cases $(TB_CASE_TIMEOUT)
