# Murphi models of the flow engine's memory ordering

MODEL_BUILD := $(BUILD)/murphi
RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# The pipeline model is checked twice: as written (two rows, two contexts) and cut down to one row
# with three contexts, where the covers that need a second row are dropped.
MODEL_ROW_SED := -e 's/^  NCTX: 2;/  NCTX: 3;/' -e 's/^  NKEY: 3;/  NKEY: 2;/' \
  -e 's/^  NROW: 2;/  NROW: 1;/' -e '/-- two rows$$/d'

# planted faults: model, fault constant, text of the property that must fail
MODEL_FAULTS := messages:BUG_NO_HOLD:forwarded_without_its_alias \
  messages:BUG_CHAIN_CLEAR:one_writer_per_row \
  messages:BUG_BOUND_RACE:within_its_home_bound \
  pipeline_row:BUG_CHAIN_CLEAR:datapath_result_without_the_lock \
  pipeline_row:BUG_JOIN_PAST_WAITER:overtook_an_older_one \
  pipeline_row:BUG_WALK_WINS:one_writer_per_row \
  pipeline:BUG_RRB_NO_RECHECK:beats_are_being_written

# $(1) model in $(MODEL_BUILD): generate, compile, run, leave the exit code in $(1).rc
model_run = $(RUMUR) --threads $(MODEL_THREADS) --colour off --deadlock-detection stuck \
    -o $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m && \
  gcc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread && \
  { timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; echo $$? > $(MODEL_BUILD)/$(1).rc; }

.PHONY: model

model:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	cp model/murphi/messages.m model/murphi/pipeline.m $(MODEL_BUILD)/
	sed $(MODEL_ROW_SED) model/murphi/pipeline.m > $(MODEL_BUILD)/pipeline_row.m
	@status=0; \
	for m in messages pipeline pipeline_row; do \
	  { $(call model_run,$$m); } || { echo "$$m: did not build"; status=1; continue; }; \
	  states=$$(grep -E '^\s+[0-9]+ states' $(MODEL_BUILD)/$$m.log | tail -n 1 | sed 's/^\s*//'); \
	  if [ "$$(cat $(MODEL_BUILD)/$$m.rc)" = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$m.log \
	     && grep -q 'State Space Explored' $(MODEL_BUILD)/$$m.log && ! grep -q 'not hit' $(MODEL_BUILD)/$$m.log; then \
	    echo "$$m: pass, $$states"; \
	  else \
	    echo "$$m: FAIL (exit $$(cat $(MODEL_BUILD)/$$m.rc)), see $(MODEL_BUILD)/$$m.log"; \
	    grep -E 'failed|error|not hit|deadlock' $(MODEL_BUILD)/$$m.log | head -n 5; status=1; \
	  fi; \
	done; \
	for fault in $(MODEL_FAULTS); do \
	  m=$${fault%%:*}; rest=$${fault#*:}; name=$${rest%%:*}; text=$$(echo $${rest#*:} | tr _ ' '); \
	  sed "s/^  $$name: 0;/  $$name: 1;/" $(MODEL_BUILD)/$$m.m > $(MODEL_BUILD)/$${m}_$$name.m; \
	  grep -q "^  $$name: 1;" $(MODEL_BUILD)/$${m}_$$name.m || { echo "$$m $$name: fault not planted"; status=1; continue; }; \
	  { $(call model_run,$${m}_$$name); } || { echo "$$m $$name: did not build"; status=1; continue; }; \
	  rc=$$(cat $(MODEL_BUILD)/$${m}_$$name.rc); \
	  if [ "$$rc" != 0 ] && [ "$$rc" != 124 ] && grep -q "$$text" $(MODEL_BUILD)/$${m}_$$name.log; then \
	    echo "$$m $$name: caught ($$text)"; \
	  else \
	    echo "$$m $$name: NOT CAUGHT (exit $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Flow engine timed alone, out of context, against a third above clk_flow
FLOW_BUILD := $(BUILD)/flow
FLOW_RTL := rtl/common/hs_pkg.sv rtl/common/hs_ecc_pkg.sv rtl/bus/hs_bus_pkg.sv rtl/common/hs_vote.sv \
  rtl/common/hs_tmr_copy.sv rtl/common/hs_tmr_reg.sv rtl/port/hs_toeplitz.sv \
  rtl/flow/hs_flow_datapath.sv rtl/flow/hs_nat_pool.sv rtl/flow/hs_aging_walk_hash.sv rtl/flow/hs_aging_walk.sv \
  rtl/flow/hs_flow_arbiter.sv \
  rtl/flow/hs_flow_engine.sv

.PHONY: engine-ooc

engine-ooc:
	@mkdir -p $(FLOW_BUILD)
	yosys -q -l $(FLOW_BUILD)/synth.log -p "read_slang $(FLOW_RTL) --top hs_flow_engine; \
	  synth_ecp5 -nowidelut -top hs_flow_engine; tee -q -o $(FLOW_BUILD)/utilisation.txt stat; \
	  write_json $(FLOW_BUILD)/engine.json"
	printf 'ctx.addClock("clk_flow", 120)\n' > $(FLOW_BUILD)/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
	  --json $(FLOW_BUILD)/engine.json --pre-pack $(FLOW_BUILD)/clocks.py --report $(FLOW_BUILD)/report.json \
	  > $(FLOW_BUILD)/pnr.log 2>&1; status=$$?; \
	  grep -E "Max frequency|(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW): " $(FLOW_BUILD)/pnr.log; exit $$status
