# Netlist of one synthesized unit for out-of-context place and route
yosys -import

set build $::env(FPGA_BUILD)
set unit $::env(FPGA_UNIT)

read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
blackbox =A:whitebox
read_rtlil $build/units/$unit.il

# Without pins, the I/O cells cannot be placed. They become fabric registers and wires, and
# registers marked for the I/O cells stay in the fabric.
techmap -map flow/unit_timing_cells.v t:IDDRX1F t:ODDRX1F t:DELAYG t:TRELLIS_IO
setattr -unset syn_useioff t:TRELLIS_FF

hierarchy -check -top $unit
opt_clean
check -noinit
tee -q -o $build/unit_timing/$unit.stat stat
write_json $build/unit_timing/$unit.json
