# =============================================================================
# global_place.tcl
# After global placement: guides out, scan chains and spares in
# =============================================================================

set block [ord::get_db_block]

# The global placer keeps each region guide as a fence. Repair buffers would
# join no fence and be pushed out of them, so the guides end here.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSystemReserved]} {
        $blockage setMaxDensity 0
    }
}

source [file dirname [info script]]/scan_stitch.tcl

# Spare cells after the chains, so that no chain takes a spare flop
source [file dirname [info script]]/spare_cells.tcl
