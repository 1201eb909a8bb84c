# ----------------------------------------------------------------------
# m7_tracks.tcl    Reserved M7 tracks of the top's bus
# ----------------------------------------------------------------------

# A reserved track lies at m7_offset + k * m7_pitch with k mod
# m7_reserve_every equal to m7_reserve_phase, counted from the die origin.
# A shape covers the track if it overlaps the track's wire width, and
# comes too near if it is within the layer's spacing of that wire.
# Needs the settings, the database units and the M7 layer.
proc m7_track_grid {dbu m7} {
    global m7_track
    set pitch               [expr {round($::m7_pitch * $dbu)}]
    set m7_track(group)     [expr {$::m7_reserve_every * $pitch}]
    set m7_track(first)     [expr {round($::m7_offset * $dbu) + $::m7_reserve_phase * $pitch}]
    set m7_track(half)      [expr {[$m7 getWidth] / 2}]
    set m7_track(reach)     [expr {$m7_track(half) + [$m7 getSpacing]}]
}

# Empty for a span clear of every reserved track, else the kind of
# conflict and the track's x, both in database units
proc m7_track_conflict {x0 x1} {
    global m7_track
    set k     [expr {int(floor(double($x0 - $m7_track(reach) - $m7_track(first)) / $m7_track(group))) + 1}]
    set track [expr {$m7_track(first) + $k * $m7_track(group)}]
    if {$track - $m7_track(reach) >= $x1} {
        return {}
    }
    if {$track - $m7_track(half) < $x1 && $x0 < $track + $m7_track(half)} {
        return [list covers $track]
    }
    return [list near $track]
}

# Reserved tracks from x = 0 to the die width
proc m7_track_count {die_width} {
    global m7_track
    return [expr {($die_width - $m7_track(first)) / $m7_track(group) + 1}]
}
