# ----------------------------------------------------------------------
# check_m7_tracks.tcl    Routed shapes clear of the reserved M7 tracks
# ----------------------------------------------------------------------

source flow/settings.tcl
set routed_db [setting_from_env ROUTED_DB $build_dir/route/6_route.odb]

if {![file exists $routed_db]} {
    puts "M7 TRACK CHECK FAILED: no database $routed_db"
    exit 1
}
read_db $routed_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [[ord::get_db_tech] findLayer M7]

# ======================================================================
# Reserved tracks
# ======================================================================

source flow/m7_tracks.tcl
m7_track_grid $dbu $m7
set tracks [m7_track_count [$die xMax]]

set shapes  0
set covered 0
set near    0
set reported 0

proc check_span {x0 x1 what} {
    incr ::shapes
    set conflict [m7_track_conflict $x0 $x1]
    if {$conflict eq ""} {
        return
    }
    lassign $conflict kind track
    incr ::near
    set text "within spacing of"
    if {$kind eq "covers"} {
        incr ::covered
        set text "covers"
    }
    if {[incr ::reported] <= 20} {
        puts [format "MISS  %s %s the reserved track at x = %.3f um" $what $text [expr {double($track) / $::dbu}]]
    }
}

# Cut and enclosure boxes of a via on M7, moved to where it is placed
proc check_via {via x y what} {
    if {[$via getTopLayer] ne $::m7 && [$via getBottomLayer] ne $::m7} {
        return
    }
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::m7} {
            check_span [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] $what
        }
    }
}

# ======================================================================
# Special wires
# ======================================================================

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set what "[$net getName] special"
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                check_via $via $x $y "$what via at y = [expr {double($y) / $dbu}] um"
            } elseif {[$box getTechLayer] eq $m7} {
                check_span [$box xMin] [$box xMax] "$what wire"
            }
        }
    }
}

# ======================================================================
# Signal wires
# ======================================================================

set routed    0
set iterator  [odb::dbWirePathItr]
set path      [odb::dbWirePath]
set path_item [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_item]} {
            set shape [odb::dbWirePathShape_shape_get $path_item]
            set what "[$net getName] wire"
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                check_via $via $x $y "[$net getName] via at y = [expr {double($y) / $dbu}] um"
            } elseif {[$shape getTechLayer] eq $m7} {
                check_span [$shape xMin] [$shape xMax] $what
            }
        }
    }
}

# ======================================================================
# Verdict
# ======================================================================

puts [format "%d reserved M7 tracks over %.3f um, %d routed nets, %d M7 shapes checked" \
    $tracks [expr {double([$die dx]) / $dbu}] $routed $shapes]
puts "$covered shapes cover a reserved track, $near come within the M7 spacing of one"
if {$routed == 0} {
    puts "note  no signal net is routed in $routed_db"
}
if {$near > 0} {
    puts "M7 TRACK CHECK FAILED: $near shapes on or beside reserved tracks"
    exit 1
}
puts "M7 TRACK CHECK PASSED"
