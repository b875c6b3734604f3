# =============================================================================
# flatten.tcl
# Flat JSON netlist of a synthesized netlist
# =============================================================================

# Run by yosys -c, with ECO_NETLIST, ECO_LIBERTY and ECO_JSON set.

foreach liberty $::env(ECO_LIBERTY) {
    yosys read_liberty -lib -ignore_miss_func $liberty
}
yosys read_verilog $::env(ECO_NETLIST)
yosys hierarchy -top chest
yosys setattr -mod -unset keep_hierarchy *
yosys flatten
yosys opt_clean -purge
yosys write_json $::env(ECO_JSON)
