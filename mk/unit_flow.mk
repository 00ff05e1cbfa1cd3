# Unit testbench of the flow engine, judged by the reference model

UNIT_FLOW_DIR := $(BUILD)/unit_flow
# a whole run of every case takes about an hour on a shared machine
UNIT_FLOW_TIMEOUT ?= 7200
UNIT_FLOW_SEED ?= 1
UNIT_FLOW_ARGS = +verilator+rand+reset+2 +verilator+seed+$(UNIT_FLOW_SEED)
UNIT_FLOW_RTL := rtl/common/hs_pkg.sv rtl/common/hs_ecc_pkg.sv rtl/bus/hs_bus_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/hs_*.sv))) $(sort $(wildcard rtl/flow/hs_*.sv)) rtl/port/hs_toeplitz.sv
UNIT_FLOW_SOURCES := model/ref/hs_ref_dpi.sv tests/unit/hs_unit_pkg.sv tests/unit/flow/hs_flow_engine_tb.sv
UNIT_FLOW_CC := tests/unit/flow/hs_flow_keys.cc model/ref/hs_ref_dpi.cc tests/unit/hs_unit_exit.cc
UNIT_FLOW_BINARY := $(UNIT_FLOW_DIR)/Vhs_flow_engine_tb

.PHONY: unit-flow unit-flow-selftest unit-flow-cases

$(UNIT_FLOW_BINARY): $(UNIT_FLOW_RTL) $(UNIT_FLOW_SOURCES) $(UNIT_FLOW_CC) tests/unit/flow/hs_flow_engine_cases.svh \
  $(REF_LIB) mk/unit_flow.mk
	@mkdir -p $(UNIT_FLOW_DIR)
	@rm -f $@
	@echo "build unit flow"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-assign unique --unroll-count 1 --unroll-stmts 1 \
	  --x-initial unique --top-module hs_flow_engine_tb -Mdir $(UNIT_FLOW_DIR) -j 2 -Itests/unit/flow \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -CFLAGS "-std=c++17 -I$(CURDIR)/$(REF_INCLUDE)" -LDFLAGS $(CURDIR)/$(REF_LIB) \
	  $(UNIT_FLOW_RTL) $(UNIT_FLOW_SOURCES) $(UNIT_FLOW_CC) \
	  > $(UNIT_FLOW_DIR)/build.log 2>&1 || { tail -n 30 $(UNIT_FLOW_DIR)/build.log; echo "unit flow did not build"; exit 1; }

# A run passes only when it exits 0 and its last line reports no failure.
unit-flow: ref
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(UNIT_FLOW_BINARY)
	@echo "run unit flow, seed $(UNIT_FLOW_SEED)"
	@timeout $(UNIT_FLOW_TIMEOUT) $(UNIT_FLOW_BINARY) $(UNIT_FLOW_ARGS) > $(UNIT_FLOW_DIR)/run.log 2>&1; \
	  status=$$?; grep '^FAIL' $(UNIT_FLOW_DIR)/run.log | head -n 40; summary=$$(tail -n 1 $(UNIT_FLOW_DIR)/run.log); \
	  echo "unit flow: $$summary (exit $$status)"; \
	  [ $$status -eq 0 ] && echo "$$summary" | grep -q '^[1-9][0-9]* passed, 0 failed$$'

# Each planted fault must make the run fail with its own message. The environment faults run one
# short case; expect_all turns every named expectation round in one full run, and each name in the
# cases must then be reported as caught.
UNIT_FLOW_PLANTS := memory_row_order:served.request stale_epoch:time-out tag_held:reused.while \
  policy_tag_held:policy.tag.[0-9]*.reused drop_write:differ.from.the.model \
  forget_descriptor:that.no.descriptor.waits read_count:read.of.16.slots request_epoch:request.with.epoch \
  verdict_expectation:,.got table_expectation:differ.from.the.model
UNIT_FLOW_EXPECTATIONS = $(sort $(shell grep -oh 'expect_that."[a-z_]*"' tests/unit/flow/*.sv tests/unit/flow/*.svh | cut -d'"' -f2))

unit-flow-selftest: ref
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(UNIT_FLOW_BINARY)
	@missed=""; \
	plant_run() { timeout $(UNIT_FLOW_TIMEOUT) $(UNIT_FLOW_BINARY) $(UNIT_FLOW_ARGS) +plant=$$1 $$2 \
	  > $(UNIT_FLOW_DIR)/plant-$$1.log 2>&1; echo $$? > $(UNIT_FLOW_DIR)/plant-$$1.status; }; \
	plant_run expect_all "" & \
	set -- $(UNIT_FLOW_PLANTS); \
	while [ $$# -gt 0 ]; do fault=$${1%%:*}; plant_run $$fault +case=two_flows_one_row; shift; done; wait; \
	for entry in $(UNIT_FLOW_PLANTS); do fault=$${entry%%:*}; pattern=$$(echo $${entry#*:} | tr . ' '); \
	  status=$$(cat $(UNIT_FLOW_DIR)/plant-$$fault.status); summary=$$(tail -n 1 $(UNIT_FLOW_DIR)/plant-$$fault.log); \
	  if [ "$$status" -ne 0 ] && grep '^FAIL' $(UNIT_FLOW_DIR)/plant-$$fault.log | grep -Eq "$$pattern"; then \
	    echo "planted flow/$$fault caught: $$summary"; \
	  else echo "planted flow/$$fault NOT caught: $$summary (exit $$status)"; missed="$$missed $$fault"; fi; \
	done; \
	status=$$(cat $(UNIT_FLOW_DIR)/plant-expect_all.status); \
	for name in $(UNIT_FLOW_EXPECTATIONS); do \
	  if [ "$$status" -ne 0 ] && grep -q "^PLANT caught expect_$$name$$" $(UNIT_FLOW_DIR)/plant-expect_all.log; then \
	    echo "planted flow/expect_$$name caught"; \
	  elif [ "$$status" -ne 0 ] && grep -q "^PLANT fails unplanted expect_$$name$$" $(UNIT_FLOW_DIR)/plant-expect_all.log; then \
	    echo "planted flow/expect_$$name fails on the design without the plant"; \
	  else echo "planted flow/expect_$$name NOT caught"; missed="$$missed expect_$$name"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "planted faults not caught:$$missed"; exit 1; fi

# Named cases, one process each, at most UNIT_FLOW_CASE_JOBS at a time, started as after power-on
# (+fresh_table) so that none runs the rebuild pass first. A case passes only when its process exits
# 0, its log shows the case started and its last line reports no failure. A failing case is reported
# as a listed miss only when every failure line of its log is one that UNIT_FLOW_KNOWN names for it,
# within the entry's bound; one that passes there is reported too, so the list is kept current.
UNIT_FLOW_CI_CASES := read_issue_change undo_behind_packet_chain undo_behind_reply_first_packet \
  alias_behind_reply_first_packet two_flows_one_row config_behind_packets walk_reserved_entries \
  walk_reserved_slots rebuild_under_load guard_refusal rebuild_scrub_under_lock rebuild_nat_empty_counted
UNIT_FLOW_CASE_JOBS ?= $(words $(UNIT_FLOW_CI_CASES))
UNIT_FLOW_CASE_TIMEOUT ?= 600
UNIT_FLOW_KNOWN := tests/cases/flow_known_misses.list

unit-flow-cases: ref
	@python3 tests/tb/known_misses.py --list $(UNIT_FLOW_KNOWN)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(UNIT_FLOW_BINARY)
	@rm -f $(UNIT_FLOW_DIR)/case-*.log $(UNIT_FLOW_DIR)/case-*.status
	@echo "run unit flow cases, seed $(UNIT_FLOW_SEED), $(UNIT_FLOW_CASE_JOBS) at a time"
	@printf '%s\n' $(UNIT_FLOW_CI_CASES) | xargs -P $(UNIT_FLOW_CASE_JOBS) -I NAME sh -c \
	  'timeout $(UNIT_FLOW_CASE_TIMEOUT) $(UNIT_FLOW_BINARY) $(UNIT_FLOW_ARGS) +fresh_table +case=NAME \
	   > $(UNIT_FLOW_DIR)/case-NAME.log 2>&1; echo $$? > $(UNIT_FLOW_DIR)/case-NAME.status'
	@failed=""; for name in $(UNIT_FLOW_CI_CASES); do \
	  log=$(UNIT_FLOW_DIR)/case-$$name.log; status=$$(cat $(UNIT_FLOW_DIR)/case-$$name.status 2>/dev/null || echo none); \
	  summary=$$(tail -n 1 $$log 2>/dev/null); listed=$$(grep -c "^$$name\b" $(UNIT_FLOW_KNOWN)); verdict="exit $$status"; \
	  if [ "$$status" = 0 ] && grep -q "^case $$name at" $$log && echo "$$summary" | grep -q '^[1-9][0-9]* passed, 0 failed$$'; then \
	    echo "unit flow case $$name: $$summary"; \
	    if [ "$$listed" != 0 ]; then echo "unit flow case $$name passes but is listed in $(UNIT_FLOW_KNOWN)"; fi; \
	  elif [ "$$status" = 1 ] && verdict=$$(python3 tests/tb/known_misses.py --style unit --list $(UNIT_FLOW_KNOWN) \
	      --case $$name --log $$log); then grep '^FAIL' $$log 2>/dev/null | head -n 5; \
	    echo "unit flow case $$name failed as listed in $(UNIT_FLOW_KNOWN) ($$verdict): $$summary (exit $$status)"; \
	  else grep '^FAIL' $$log 2>/dev/null | head -n 20; [ "$$listed" != 0 ] && echo "not the listed failure: $$verdict"; \
	    echo "unit flow case $$name FAILED: $$summary (exit $$status)"; \
	    failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "unit flow cases failed:$$failed"; exit 1; fi
