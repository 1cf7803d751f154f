# ============================================================================
# netlist.tcl : flat netlist with skewed flip-flops
# ============================================================================

yosys -import

set here $::env(SKEW_HERE)
set work $::env(SKEW_WORK)

# Macro and clock gate as black boxes
yosys read_verilog -sv -lib $::env(SKEW_MACRO)
yosys read_verilog -lib $here/blackbox.v
yosys read_slang {*}$::env(SKEW_SOURCES)

# Flat, with the reset and enable muxes still in front of each flop
yosys hierarchy -check -top embarras_lin
yosys proc
yosys flatten
yosys opt_clean
yosys memory
yosys select -assert-none t:\$*ff* t:\$dff %d t:\$adff %d t:\$aldff %d
yosys select -assert-none t:\$*dlatch* t:\$sr t:\$_* t:\$mem*
yosys rename -wire -suffix _flop t:\$dff t:\$adff t:\$aldff
yosys stat

# Flop list for same_edge.py
yosys write_json $work/flat.json

# Skewed flops
yosys techmap -map $here/skew_map.v
yosys select -assert-none t:\$*ff* t:\$*dlatch* t:\$sr t:\$_* t:\$mem*
yosys select -assert-min 1 t:skew_flop
yosys write_verilog -noattr $work/embarras_lin_skew.v
