# =============================================================================
# map_patch.tcl
# The patch mapped onto the spare cell types alone
# =============================================================================

# Run by yosys -c, with ECO_PATCH (patch.v), ECO_SPARE_LIBERTY and ECO_MAPPED
# (the JSON written) set.

yosys read_liberty -lib $::env(ECO_SPARE_LIBERTY)
yosys read_verilog $::env(ECO_PATCH)
yosys synth -flatten -top eco_patch

yosys abc -liberty $::env(ECO_SPARE_LIBERTY)
yosys opt_clean -purge
yosys tee -o [file rootname $::env(ECO_MAPPED)].stat stat -liberty $::env(ECO_SPARE_LIBERTY)
yosys write_verilog -noattr [file rootname $::env(ECO_MAPPED)].v
yosys write_json $::env(ECO_MAPPED)
