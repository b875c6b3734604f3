# =============================================================================
# fill.tcl
# After filler placement: supplies joined, fill counted
# =============================================================================

# Filler cells came after the power grid
global_connect

# Fill by master
set fill [dict create]
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isFiller]} {
        dict incr fill [$master getName]
    }
}
dict for {name count} $fill {
    puts [format "fill %-28s %6d" $name $count]
}
