# =============================================================================
# final_report.tcl
# Before the final report: power layer resistance, notch obstructions
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The notch's routing obstructions are reserved by the tool. The stage
# deletes every obstruction before it writes the DEF for the GDS, and stops
# on reserved ones (ODB-1111), so they are released here. 6_final.odb is
# written before the deletion and keeps them.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[$obstruction isSystemReserved]} {
        $obstruction setIsSystemReserved 0
    }
}
