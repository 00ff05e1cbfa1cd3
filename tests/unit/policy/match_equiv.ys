# hs_policy_match as synthesized, with the cell library's own CCU2C model,
# against the plain match rule: a SAT proof over every input
read_slang rtl/common/hs_pkg.sv rtl/policy/hs_policy_chain.sv rtl/policy/hs_policy_match.sv --top hs_policy_match
read_verilog -overwrite +/ecp5/cells_sim.v
proc
hierarchy -top hs_policy_match
flatten
select -assert-none t:CCU2C t:LUT4 t:LUT2
select -assert-min 500 t:$mux
rename hs_policy_match implementation
design -stash implementation

read_slang rtl/common/hs_pkg.sv tests/unit/policy/hs_policy_match_ref.sv --top hs_policy_match_ref
proc
hierarchy -top hs_policy_match_ref
flatten
rename hs_policy_match_ref reference
design -copy-from implementation -as implementation implementation

miter -equiv -flatten -make_assert reference implementation miter
hierarchy -top miter
sat -verify -prove-asserts -show-ports miter
