# ----------------------------------------------------------------------
# obstruct_reserved_track.tcl    Deliberate fault: abstract blocks a track
# ----------------------------------------------------------------------

# Writes over the abstract unless FAULT_LEF names another file
source flow/settings.tcl
set fault_lef [setting_from_env FAULT_LEF $build_dir/views/frac_slice.lef]
read_lef $tech_lef
set width [expr {double([[[ord::get_db_tech] findLayer M7] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]

# One M7 obstruction on the reserved track nearest the middle of the die
set group [expr {$m7_reserve_every * $m7_pitch}]
set first [expr {$m7_offset + $m7_reserve_phase * $m7_pitch}]
set x     [expr {$first + round(($die_width / 2 - $first) / $group) * $group}]
set rect  [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x - $width / 2}] 60.0 [expr {$x + $width / 2}] 80.0]

set stream [open $fault_lef r]
set text   [read $stream]
close $stream
if {![regsub {\n    LAYER M7 ;\n} $text "\n    LAYER M7 ;\n$rect\n" text]} {
    error "obstruct_reserved_track.tcl: no M7 obstructions in $fault_lef"
}
set stream [open $fault_lef w]
puts -nonewline $stream $text
close $stream
puts "M7 obstruction on the reserved track at x = [format %.3f $x] um"
