# ----------------------------------------------------------------------
# eco_layout.tcl    Cell layouts compared across threshold-voltage flavours
# ----------------------------------------------------------------------

# The kit's threshold-voltage flavours of one cell differ only in their
# implant layers, which the router does not see. Two masters have the same
# layout when their sizes and the boxes of every pin and obstruction on
# the routing and cut layers are equal.
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

proc same_layout {db name_a name_b} {
    if {$name_a eq $name_b} {
        return 1
    }
    set key [list $name_a $name_b]
    if {![info exists ::layout_equal($key)]} {
        set ::layout_equal($key) [expr {[master_shapes [$db findMaster $name_a]] eq
                                        [master_shapes [$db findMaster $name_b]]}]
    }
    return $::layout_equal($key)
}
