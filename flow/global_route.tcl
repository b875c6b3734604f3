# =============================================================================
# global_route.tcl
# Before global routing: layer capacity adjustments
# =============================================================================

# Capacity held back per layer
# At 0.25 on every layer the first pass overflowed only in three cells of
# the channel between the TRS SRAMs' pin edges, which the extra passes
# cleared, and no layer above M3 was over 14% used. A higher reserve on M2
# and M3 would lengthen the wires into those pins, so all layers keep 0.25.
foreach {layer adjustment} {
    M2 0.25
    M3 0.25
    M4 0.25
    M5 0.25
    M6 0.25
    M7 0.25
} {
    set_global_routing_layer_adjustment $layer $adjustment
}
