# =============================================================================
# global_place_guides.tcl
# Before global placement: region guides in
# =============================================================================

set block [ord::get_db_block]

# Region guides from flow/floorplan.py
source $::env(FLOORPLAN_DIR)/regions.tcl

# initialize_floorplan covers the notch of the L with a placement blockage,
# which the global placer counts against every region as well as against the
# core. No row reaches the notch, so the blockage is opened for the placer
# and closed again after it.
foreach blockage [$block getBlockages] {
    if {[$blockage isSystemReserved]} {
        $blockage setMaxDensity 100
    }
}
