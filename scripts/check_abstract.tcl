# ----------------------------------------------------------------------
# check_abstract.tcl    Abstract LEF against the final layout
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/m7_tracks.tcl
set final_db [setting_from_env FINAL_DB $build_dir/final/frac_slice.odb]
set lef_file [setting_from_env ABSTRACT_LEF $build_dir/views/frac_slice.lef]

foreach file [list $final_db $lef_file] {
    if {![file exists $file]} {
        puts "ABSTRACT CHECK FAILED: no file $file"
        exit 1
    }
}

read_db $final_db
read_lef -library $lef_file
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set m7     [$tech findLayer M7]
set master [[ord::get_db] findMaster frac_slice]
m7_track_grid $dbu $m7

set misses 0

proc miss {text} {
    incr ::misses
    if {$::misses <= 30} {
        puts "MISS  $text"
    }
}

# An ok line names what a section checked, and only when it found no miss
proc section_ok {mark text} {
    if {$::misses == $mark} {
        puts "ok    $text"
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

if {$master eq "NULL"} {
    puts "ABSTRACT CHECK FAILED: $lef_file has no macro frac_slice"
    exit 1
}
puts "Checked $lef_file against $final_db"

# ======================================================================
# Outline
# ======================================================================

set mark   $misses
set width  [expr {round($die_width * $dbu)}]
set height [expr {round($die_height * $dbu)}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    miss "size [um [$master getWidth]] x [um [$master getHeight]] um, frozen outline $die_width x $die_height um"
}
if {[$master getType] ne "BLOCK"} {
    miss "class [$master getType], expected BLOCK"
}
section_ok $mark "size [um [$master getWidth]] x [um [$master getHeight]] um, class [$master getType]"

# ======================================================================
# Signal pins
# ======================================================================

# Every port of the layout is a pin of the abstract, on its planned side
# and layer, touching that edge, with the port's direction
proc planned_side {name} {
    foreach {side patterns} $::pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

set mark $misses
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        miss "port $name has no pin"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        miss "pin $name is [$mterm getIoType], the port [$bterm getIoType]"
    }
    set side  [planned_side $name]
    set layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    set boxes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr boxes
            set on_edge [dict get [list \
                west  [expr {[$box xMin] == 0}] \
                east  [expr {[$box xMax] == $width}] \
                south [expr {[$box yMin] == 0}] \
                north [expr {[$box yMax] == $height}]] $side]
            if {!$on_edge} {
                miss "pin $name at [um [$box xMin]] [um [$box yMin]] is not on the $side edge"
            }
            if {[[$box getTechLayer] getName] ne $layer} {
                miss "pin $name is on [[$box getTechLayer] getName], planned $layer"
            }
        }
    }
    if {$boxes == 0} {
        miss "pin $name has no shape"
    }
}

set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
    } elseif {[$block findBTerm $name] eq "NULL"} {
        miss "pin $name is no port of the layout"
    }
}
foreach name {core_clk cfg_clk} {
    set mterm [$master findMTerm $name]
    if {$mterm ne "NULL" && [$mterm getSigType] ne "CLOCK"} {
        miss "pin $name is USE [$mterm getSigType], expected CLOCK"
    }
}
section_ok $mark "$pins signal pins on their planned side and layer, with the port's direction"

# ======================================================================
# Supply pins
# ======================================================================

# Every M7 strap of VDD and VSS is a shape of its pin, and the pins have
# nothing else
array set pin_boxes {VDD {} VSS {}}
foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind ni {POWER GROUND}} {
        continue
    }
    set name  [$net getName]
    set mark  $misses
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        miss "supply $name has no pin"
        continue
    }
    if {[$mterm getSigType] ne $kind || [$mterm getIoType] ne "INOUT"} {
        miss "pin $name is [$mterm getIoType] [$mterm getSigType], expected INOUT $kind"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $m7} {
                miss "pin $name has a shape on [[$box getTechLayer] getName]"
                continue
            }
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set pin_boxes($name) $shapes
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} {
                continue
            }
            incr straps
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $shapes} {
                miss "$name strap at x = [um [$box xMin]] um is not a pin shape"
            }
        }
    }
    if {$straps == 0 || $straps != [llength $shapes]} {
        miss "pin $name has [llength $shapes] shapes for $straps M7 straps"
    }
    section_ok $mark "pin $name [$mterm getSigType], $straps M7 straps as its shapes"
}
if {[lsort $supplies] ne {VDD VSS}} {
    miss "supply pins [lsort $supplies], expected VDD VSS"
}

# ======================================================================
# Obstructions
# ======================================================================

array set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# M1 to M6 are covered over the whole outline, in one or more rectangles
proc uncovered_area {rects x0 y0 x1 y1} {
    set xs [list $x0 $x1]
    foreach rect $rects {
        lassign $rect a b c d
        if {$a > $x0 && $a < $x1} { lappend xs $a }
        if {$c > $x0 && $c < $x1} { lappend xs $c }
    }
    set xs [lsort -integer -unique $xs]
    set open 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach rect $rects {
            lassign $rect a b c d
            if {$a <= $left && $c >= $right && $b < $y1 && $d > $y0} {
                lappend spans [list [expr {max($b, $y0)}] [expr {min($d, $y1)}]]
            }
        }
        set reach $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $reach} {
                set open [expr {$open + double($low - $reach) * ($right - $left)}]
            }
            set reach [expr {max($reach, $high)}]
        }
        if {$reach < $y1} {
            set open [expr {$open + double($y1 - $reach) * ($right - $left)}]
        }
    }
    return [expr {$open / $::dbu / $::dbu}]
}

foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![info exists obstructions($layer)]} {
        miss "$layer has no obstruction"
        continue
    }
    set open [uncovered_area $obstructions($layer) 0 0 $width $height]
    if {$open > 0} {
        miss [format "%s leaves %.3f um2 of the outline open" $layer $open]
    } else {
        puts "ok    $layer obstructed over the whole outline"
    }
}
foreach layer [array names obstructions] {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > [$m7 getRoutingLevel]} {
        miss "$layer is obstructed, but belongs to the top"
    }
}

# ======================================================================
# M7
# ======================================================================

# No M7 obstruction or pin shape comes within spacing of a reserved track
set m7_rects {}
if {[info exists obstructions(M7)]} {
    set m7_rects $obstructions(M7)
}
set mark $misses
set near 0
foreach rect [concat $m7_rects $pin_boxes(VDD) $pin_boxes(VSS)] {
    lassign $rect x0 y0 x1 y1
    set conflict [m7_track_conflict $x0 $x1]
    if {$conflict ne ""} {
        incr near
        lassign $conflict kind track
        miss "M7 shape at x = [um $x0] to [um $x1] um $kind the reserved track at x = [um $track] um"
    }
}

# Every M7 wire and via pad of the layout lies in an obstruction or in a
# pin shape of its own net
proc inside {x0 y0 x1 y1 rects} {
    foreach rect $rects {
        lassign $rect a b c d
        if {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d} {
            return 1
        }
    }
    return 0
}

set m7_shapes 0
set bare 0
proc check_shape {x0 y0 x1 y1 rects what} {
    incr ::m7_shapes
    if {![inside $x0 $y0 $x1 $y1 $rects]} {
        incr ::bare
        miss "$what at x = [um $x0] um, y = [um $y0] to [um $y1] um is not obstructed"
    }
}

set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_itr   [odb::dbWirePathItr]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        set rects [concat $m7_rects $pin_boxes($name)]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    foreach via_box [$via getBoxes] {
                        if {[$via_box getTechLayer] eq $m7} {
                            check_shape [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] $rects "$name via"
                        }
                    }
                } elseif {[$box getTechLayer] eq $m7} {
                    check_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] $rects "$name strap"
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $m7} {
                        check_shape [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] $m7_rects "$name via"
                    }
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                check_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $m7_rects "$name wire"
            }
        }
    }
}
puts [format "M7    %d reserved tracks, %d obstruction rectangles and %d pin shapes, %d near a reserved track" \
    [m7_track_count $width] [llength $m7_rects] [expr {[llength $pin_boxes(VDD)] + [llength $pin_boxes(VSS)]}] $near]
puts "M7    $m7_shapes shapes of the layout, $bare outside the obstructions and pins"
section_ok $mark "M7 open on the reserved tracks, the block's own M7 obstructed or a pin"

# ======================================================================
# Verdict
# ======================================================================

if {$misses > 0} {
    puts "ABSTRACT CHECK FAILED: $misses misses"
    exit 1
}
puts "ABSTRACT CHECK PASSED"
