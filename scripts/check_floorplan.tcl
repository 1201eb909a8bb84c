# ----------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

source flow/settings.tcl
set placed_db    [setting_from_env PLACED_DB $build_dir/place/4_place.odb]
set floorplan_db [setting_from_env FLOORPLAN_DB $build_dir/floorplan/1_floorplan.odb]

read_db $placed_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set misses {}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc miss {text} {
    lappend ::misses $text
    puts "MISS  $text"
}

proc pass {text} {
    puts "ok    $text"
}

# ======================================================================
# Outline and utilization
# ======================================================================

set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect) > 0.02} {
    miss [format "outline ratio %.4f, planned %.2f +- 0.02" $ratio $aspect]
} else {
    pass [format "outline %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
}

# Utilization is judged on the floorplan: synthesized cells and macros,
# before scan, buffers and taps
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent   [expr {100 * $area / $core_area}]
if {abs($percent - 100 * $frozen_utilization) > 2.0} {
    miss [format "utilization at the floorplan %.2f%%, planned %.1f%% +- 2" $percent [expr {100 * $frozen_utilization}]]
} else {
    pass [format "utilization at the floorplan %.2f%%, planned %.1f%% +- 2" $percent [expr {100 * $frozen_utilization}]]
}

# ======================================================================
# Macros
# ======================================================================

set mark [llength $misses]
set boxes {}
foreach {name orient edge place} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        miss "macro $name is missing"
        continue
    }
    set box [$inst getBBox]
    lappend boxes [list $name $box]
    set actual [$inst getOrient]
    if {$actual ni {R0 MY}} {
        miss "macro $name is $actual, only R0 or MY keep its pins on an east or west edge"
    } elseif {$actual ne $orient} {
        miss "macro $name is $actual, planned $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {$edge eq "north" && [$box yMax] != [$core yMax]} {
        miss "macro $name is not flush with the north core edge"
    }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
        miss "macro $name is not flush with the south core edge"
    }
    if {$place eq "west" && [$box xMin] != [$core xMin]} {
        miss "macro $name is not flush with the west core edge"
    }
    if {$place eq "tile_east" && [$box xMax] != [$core xMax]} {
        miss "macro $name is not flush with the east core edge"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        miss "macro $name lies outside the die"
    }
}
foreach first $boxes {
    foreach second $boxes {
        lassign $first name_a a
        lassign $second name_b b
        if {$name_a >= $name_b} {
            continue
        }
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            miss "macros $name_a and $name_b overlap"
        }
    }
}
if {[llength $misses] == $mark} {
    pass "[llength $boxes] macros on their planned edges, R0 or MY, apart"
}

# ======================================================================
# Keep-outs at macro pin edges
# ======================================================================

set mark [llength $misses]
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
foreach {name orient edge place} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set covered 0
    foreach keep_out $soft {
        set gap [expr {[$inst getOrient] eq "MY" ? [$keep_out xMin] - $pin_x : $pin_x - [$keep_out xMax]}]
        set width [um [$keep_out getDX]]
        if {$gap >= 0 && [um $gap] <= $macro_halo + 0.01 && $width >= $pin_channel - 0.01
            && [$keep_out yMin] < [$box yMax] && [$box yMin] < [$keep_out yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "no soft blockage of $pin_channel um in front of the pin edge of $name"
    }
}

# Rows beside a macro are 14 um or more, or absent
set short 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $min_row_run - 0.01} {
        incr short
    }
}
if {$short > 0} {
    miss "$short rows shorter than $min_row_run um"
}
if {[llength $misses] == $mark} {
    pass "soft blockages at every macro pin edge, no row under $min_row_run um"
}

# ======================================================================
# Pins
# ======================================================================

set wrong 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set planned ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $side
            }
        }
    }
    set actual ""
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape xMin] == [$die xMin]} { set actual west }
            if {[$shape xMax] == [$die xMax]} { set actual east }
            if {[$shape yMin] == [$die yMin]} { set actual south }
            if {[$shape yMax] == [$die yMax]} { set actual north }
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < [[$tech findLayer $signal_layer_bottom] getRoutingLevel]
                || $level > [[$tech findLayer $signal_layer_top] getRoutingLevel]} {
                miss "pin $name is on [[$shape getTechLayer] getName]"
            }
        }
    }
    if {$planned eq "" || $actual ne $planned} {
        miss "pin $name is on the '$actual' side, planned '$planned'"
        incr wrong
    }
}
if {$wrong == 0} {
    pass "$signal_pins signal pins on their planned sides"
}

# ======================================================================
# Routing layers and reserved tracks
# ======================================================================

set bottom [[$tech findLayer $signal_layer_bottom] getRoutingLevel]
set top    [[$tech findLayer $signal_layer_top] getRoutingLevel]
if {$signal_layer_bottom ne "M2" || $signal_layer_top ne "M7"} {
    miss "flow routes signals on $signal_layer_bottom to $signal_layer_top, planned M2 to M7"
}
if {[$block getMinRoutingLayer] != $bottom || [$block getMaxRoutingLayer] != $top} {
    miss "database routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], planned $bottom to $top"
} else {
    pass "signal routing on $signal_layer_bottom to $signal_layer_top"
}

# A reserved track is at m7_offset + k * m7_pitch with k mod 3 = phase.
# A block shape must keep the layer's spacing from a wire on that track.
set m7 [$tech findLayer M7]
set pitch   [expr {round($m7_pitch * $dbu)}]
set offset  [expr {round($m7_offset * $dbu)}]
set reach   [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set group   [expr {$m7_reserve_every * $pitch}]
set first   [expr {$offset + $m7_reserve_phase * $pitch}]

proc hits_reserved {x0 x1} {
    # First reserved track whose keep-out reaches past x0
    set k [expr {int(ceil(double($x0 - $::reach - $::first) / $::group))}]
    set track [expr {$::first + $k * $::group}]
    return [expr {$track - $::reach < $x1 && $x0 < $track + $::reach}]
}

foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] ne $m7} {
        continue
    }
    foreach x [$grid getGridX] {
        if {($x - $first) % $group == 0} {
            miss "M7 track at [um $x] um is reserved but open to the router"
            break
        }
    }
}

set checked 0
set blocked 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
                continue
            }
            incr checked
            if {[hits_reserved [$shape xMin] [$shape xMax]]} {
                incr blocked
                if {$blocked <= 5} {
                    miss "[$net getName] strap at [um [$shape xMin]] um covers a reserved M7 track"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m7} {
                incr checked
                if {[hits_reserved [$shape xMin] [$shape xMax]]} {
                    incr blocked
                    miss "[$net getName] wire at [um [$shape xMin]] um covers a reserved M7 track"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape getTechLayer] eq $m7} {
                incr checked
                if {[hits_reserved [$shape xMin] [$shape xMax]]} {
                    incr blocked
                    miss "pin [$bterm getName] at [um [$shape xMin]] um covers a reserved M7 track"
                }
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] eq $m7 && [hits_reserved [$shape xMin] [$shape xMax]]} {
        incr blocked
        miss "M7 obstruction at [um [$shape xMin]] um covers a reserved M7 track"
    }
}
if {$blocked == 0} {
    pass "$checked M7 shapes clear of the reserved tracks"
}

# ======================================================================
# Scan chains
# ======================================================================

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

# Repair may put buffers between a flop and the next scan input
proc next_scan_flop {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} {
                return $inst
            }
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return "NULL"
}

set chained 0
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set seen [dict create]
    while {$net ne "NULL"} {
        set next [next_scan_flop $net]
        if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
            break
        }
        dict set seen [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set chained [expr {$chained + $length}]
    set longest [expr {max($longest, $length)}]
    if {$length > $scan_max_length} {
        miss "scan chain $chain holds $length flops, more than $scan_max_length"
    }
}
if {$chained == 0} {
    puts "note  scan chains not stitched yet"
} elseif {$chained != $scan_flops} {
    miss "$chained of $scan_flops scan flops are on a chain"
} else {
    pass "$scan_flops scan flops on $scan_chains chains, longest $longest"
}

# ======================================================================
# Verdict
# ======================================================================

if {[llength $misses] > 0} {
    puts "FLOORPLAN CHECK FAILED: [llength $misses] misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
