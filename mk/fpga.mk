# FPGA flow: synthesis, packing, place and route, bitstream

FPGA_BUILD   := $(BUILD)/fpga
FPGA_DEVICE  := --85k --package CABGA756 --speed 8
FPGA_LPF     := constr/hs_top.lpf
FPGA_SEED    ?= 1
FPGA_PLACER  ?= static
# FPGA_FLOORPLAN= (empty) places without the copy regions, as a baseline
FPGA_FLOORPLAN ?= flow/floorplan.py
# A receive clock can be reported under the name of its counter group net.
# clk_sys90 only clocks the TXC output cells with constant data, so nextpnr
# times no path in it and it is not expected in the report.
FPGA_CLOCKS  := clk_sys clk_flow clk_bus $(foreach p,0 1 2 3,'rgmii_rxc[$(p)]|event_clk[$(p)]')
export FPGA_BUILD

.PHONY: synth synth-units unit-timing pack pnr bit fpga-checks FORCE

# A stamp holds the hash of a step's inputs and tool version, and is
# rewritten only when that hash changes, so a step reruns on new content
# and not on a new timestamp.
define fpga_stamp
	@mkdir -p $(@D)
	@{ $(1); echo "$(2)"; sha256sum $(3); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FPGA_BUILD)/synth.stamp: FORCE
	$(call fpga_stamp,yosys -V,,$(RTL) flow/synth_elab.tcl flow/synth_unit.tcl flow/synth_stitch.tcl)

# Every unit instance is synthesized in a process of its own, largest
# first, and hs_top is then stitched from the units and its glue logic.
FPGA_JOBS ?= 4

$(FPGA_BUILD)/elab.il: $(FPGA_BUILD)/synth.stamp
	yosys -q -l $(FPGA_BUILD)/elab.log -c flow/synth_elab.tcl

$(FPGA_BUILD)/hs_top.json: $(FPGA_BUILD)/elab.il
	rm -rf $(FPGA_BUILD)/units && mkdir -p $(FPGA_BUILD)/units
	awk '/^module /{name=substr($$2,2)} /^end$$/{if (name ~ /\$$hs_top\./) print lines, name; lines=0} {lines++}' $< \
	  | sort -rn | cut -d' ' -f2 > $(FPGA_BUILD)/units/order.txt
	xargs -a $(FPGA_BUILD)/units/order.txt -d '\n' -P $(FPGA_JOBS) -I{} \
	  env FPGA_UNIT={} yosys -q -l $(FPGA_BUILD)/units/{}.log -c flow/synth_unit.tcl
	FPGA_UNITS="$$(cat $(FPGA_BUILD)/units/order.txt)" yosys -q -l $(FPGA_BUILD)/synth.log -c flow/synth_stitch.tcl
	python3 flow/check_tmr.py $@ --minimum 100
	python3 flow/check_rgmii_delay.py $@

# Units whose instance name matches UNITS (a grep -E pattern), synthesized
# alone from a fresh elaboration, for area work on one unit
UNITS ?= arbiter
synth-units:
	@mkdir -p $(FPGA_BUILD)/units
	yosys -q -l $(FPGA_BUILD)/elab.log -c flow/synth_elab.tcl
	awk '/^module /{name=substr($$2,2)} /^end$$/{if (name ~ /\$$hs_top\./) print name}' $(FPGA_BUILD)/elab.il \
	  | grep -E '$(UNITS)' > $(FPGA_BUILD)/units/selected.txt || { echo "synth-units: no unit matches $(UNITS)"; exit 1; }
	rm -f $(FPGA_BUILD)/units/*.stat
	xargs -a $(FPGA_BUILD)/units/selected.txt -d '\n' -P $(FPGA_JOBS) -I{} \
	  env FPGA_UNIT={} yosys -q -l $(FPGA_BUILD)/units/{}.log -c flow/synth_unit.tcl
	python3 flow/unit_table.py $(FPGA_BUILD)/units

# The same units placed and routed alone, once for each seed, for example
#   make unit-timing UNITS='ports\[0\]|engines\[0\]\.engine\.walk' SEEDS="1 2"
# Each clock is asked a third above its system frequency. A missed target is shown in the table and
# does not fail the target, while a failed run, a missing report or a clock absent from it does.
# Three runs go at a time by default, to leave the shared machine to other jobs.
SEEDS ?= 1
UNIT_TIMING_JOBS ?= 3
UNIT_TIMING_TIMEOUT ?= 3600
UNIT_TIMING_CLOCKS := clk_sys=165 rgmii_rxc=165 clk_flow=120 clk_bus=66.7

unit-timing: synth-units
	rm -rf $(FPGA_BUILD)/unit_timing && mkdir -p $(FPGA_BUILD)/unit_timing
	xargs -a $(FPGA_BUILD)/units/selected.txt -d '\n' -P $(FPGA_JOBS) -I{} \
	  env FPGA_UNIT={} yosys -q -l $(FPGA_BUILD)/unit_timing/{}.log -c flow/unit_timing.tcl
	python3 flow/unit_timing.py $(FPGA_BUILD)/unit_timing --units $(FPGA_BUILD)/units/selected.txt \
	  --elaboration $(FPGA_BUILD)/elab.il \
	  --seeds $(SEEDS) --clocks $(UNIT_TIMING_CLOCKS) --jobs $(UNIT_TIMING_JOBS) --timeout $(UNIT_TIMING_TIMEOUT) \
	  > $(FPGA_BUILD)/unit_timing/table.txt; status=$$?; cat $(FPGA_BUILD)/unit_timing/table.txt; exit $$status

synth: $(FPGA_BUILD)/hs_top.json
	@python3 flow/unit_table.py $(FPGA_BUILD)/units --glue $(FPGA_BUILD)/glue.stat
	@grep -A40 "=== hs_top ===" $(FPGA_BUILD)/synth_stat.txt | grep -E "cells|LUT4|TRELLIS_FF|DP16KD|MULT18|CCU2C|EHXPLLL" || true

$(FPGA_BUILD)/pack.stamp: FORCE | $(FPGA_BUILD)/hs_top.json
	$(call fpga_stamp,nextpnr-ecp5 --version,$(FPGA_DEVICE),$(FPGA_BUILD)/hs_top.json $(FPGA_LPF) flow/check_utilisation.py)

$(FPGA_BUILD)/pack.done: $(FPGA_BUILD)/pack.stamp
	python3 flow/check_pins.py --lpf $(FPGA_LPF) --netlist $(FPGA_BUILD)/hs_top.json
	nextpnr-ecp5 $(FPGA_DEVICE) --json $(FPGA_BUILD)/hs_top.json --lpf $(FPGA_LPF) --pack-only \
	  --log $(FPGA_BUILD)/pack.log > /dev/null
	python3 flow/check_utilisation.py $(FPGA_BUILD)/pack.log
	touch $@

pack: $(FPGA_BUILD)/pack.done

# Placement starts only from a design that packs into the device, because
# nextpnr keeps placing a design larger than the device without stopping.
$(FPGA_BUILD)/pnr.stamp: FORCE | $(FPGA_BUILD)/pack.done
	$(call fpga_stamp,nextpnr-ecp5 --version,$(FPGA_DEVICE) $(FPGA_SEED) $(FPGA_PLACER) $(FPGA_FLOORPLAN),$(FPGA_BUILD)/hs_top.json $(FPGA_LPF) $(FPGA_FLOORPLAN))

# nextpnr fails on a missed clock itself; the check adds the table of
# clocks and crossings and catches a clock that went missing.
$(FPGA_BUILD)/hs_top.config: $(FPGA_BUILD)/pnr.stamp
	rm -f $(FPGA_BUILD)/report.json $(FPGA_BUILD)/routed.json
	nextpnr-ecp5 $(FPGA_DEVICE) --json $(FPGA_BUILD)/hs_top.json --lpf $(FPGA_LPF) \
	  --placer $(FPGA_PLACER) --seed $(FPGA_SEED) $(if $(FPGA_FLOORPLAN),--pre-place $(FPGA_FLOORPLAN)) \
	  --report $(FPGA_BUILD)/report.json --write $(FPGA_BUILD)/routed.json --textcfg $@.new \
	  --log $(FPGA_BUILD)/pnr.log > /dev/null; \
	  routed=$$?; \
	  if [ -f $(FPGA_BUILD)/routed.json ]; then \
	    python3 flow/placement_plot.py $(FPGA_BUILD)/routed.json --output $(FPGA_BUILD)/placement.png; fi; \
	  python3 flow/check_timing.py $(FPGA_BUILD)/report.json --expect $(FPGA_CLOCKS) > $(FPGA_BUILD)/timing.txt; \
	  timing=$$?; cat $(FPGA_BUILD)/timing.txt; \
	  regions=0; $(if $(FPGA_FLOORPLAN),python3 flow/check_regions.py $(FPGA_BUILD)/routed.json || regions=1;) \
	  if [ $$routed -ne 0 ] || [ $$timing -ne 0 ] || [ $$regions -ne 0 ]; then echo "pnr failed, see $(FPGA_BUILD)/pnr.log"; exit 1; fi
	mv $@.new $@

pnr: $(FPGA_BUILD)/hs_top.config

$(FPGA_BUILD)/hs_top.bit: $(FPGA_BUILD)/hs_top.config
	ecppack --compress --input $< --bit $@

bit: $(FPGA_BUILD)/hs_top.bit

fpga-checks: $(FPGA_BUILD)/hs_top.json
	python3 flow/test_checks.py --netlist $(FPGA_BUILD)/hs_top.json --lpf $(FPGA_LPF)
