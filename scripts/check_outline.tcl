# ----------------------------------------------------------------------
# check_outline.tcl    Outline, aspect ratio and utilization of the block
# ----------------------------------------------------------------------

source flow/settings.tcl
set floorplan_db [setting_from_env FLOORPLAN_DB $build_dir/floorplan/1_floorplan.odb]
set final_db     [setting_from_env FINAL_DB $build_dir/final/frac_slice.odb]
set spec_file    doc/spec.rst

foreach file [list $floorplan_db $final_db $spec_file] {
    if {![file exists $file]} {
        puts "OUTLINE CHECK FAILED: no file $file"
        exit 1
    }
}

set misses 0

proc miss {text} {
    incr ::misses
    puts "MISS  $text"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Die and core of a database as {die_w die_h core_w core_h}
proc outline {block} {
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    return [list [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
}

# Area of cells and macros, with fill left out and taps counted apart
proc cell_area {block} {
    set area(cells)  0.0
    set area(taps)   0.0
    set area(macros) 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set kind taps
        } elseif {[$master getType] eq "CORE_SPACER" || [$master isFiller]} {
            continue
        } else {
            set kind cells
        }
        set area($kind) [expr {$area($kind) + $size}]
    }
    return [array get area]
}

# ======================================================================
# Floorplan derivation
# ======================================================================

# The same sizing as the floorplan: core for the starting utilization,
# height on steps of eight rows, width from the aspect ratio of the die
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set start_block [[$floorplan getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
array set start [cell_area $start_block]

set core_target [expr {($start(cells) + $start(macros)) / $utilization}]
set height_step [expr {8 * $row_height}]
set a $aspect
set m $core_margin
set core_h [expr {(-2 * $m * ($a - 1) + sqrt(4 * $m * $m * ($a - 1) ** 2 + 4 * $a * $core_target)) / (2 * $a)}]
set core_h [snap $core_h $height_step]
set die_h  [expr {$core_h + 2 * $m}]
set core_w [snap [expr {$a * $die_h - 2 * $m}] $site_width]
set die_w  [expr {$core_w + 2 * $m}]
set derived [list $die_w $die_h $core_w $core_h]

# The outline frozen in the settings; the derivation from this netlist is
# shown beside it and held only through the utilization below
set frozen [list $die_width $die_height [expr {$die_width - 2 * $m}] [expr {$die_height - 2 * $m}]]

# ======================================================================
# Specification figures
# ======================================================================

set stated {}
set handle [open $spec_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^(Die|Core)\s+([0-9.]+) x ([0-9.]+) um} $line -> name width height]} {
        dict set stated $name [list $width $height]
    }
}
close $handle
if {![dict exists $stated Die] || ![dict exists $stated Core]} {
    puts "OUTLINE CHECK FAILED: die and core sizes not found in $spec_file"
    exit 1
}
set specified [concat [dict get $stated Die] [dict get $stated Core]]

# ======================================================================
# Outline
# ======================================================================

read_db $final_db
puts "Checked database $final_db, floorplan $floorplan_db"
set block [ord::get_db_block]
set placed_floorplan [outline $start_block]
set final [outline $block]

puts "Outline (um)            Die width  Die height  Core width  Core height"
foreach {label sizes} [list "Derived" $derived "Frozen" $frozen "Specification" $specified \
                            "Floorplan database" $placed_floorplan "Checked database" $final] {
    puts [format "%-22s %10.3f  %10.3f  %10.3f  %11.3f" $label {*}$sizes]
}

# Sizes agree to one database unit
set tolerance [expr {1.0 / $dbu}]
foreach {label sizes} [list "frozen" $frozen "specified" $specified "floorplan database" $placed_floorplan] {
    foreach actual $final expected $sizes name {"die width" "die height" "core width" "core height"} {
        if {abs($actual - $expected) > $tolerance} {
            miss [format "checked %s %.3f um, %s %.3f um" $name $actual $label $expected]
        }
    }
}

# The width may miss the ratio by one site of rounding, and the height by
# one row
lassign $final final_die_w final_die_h final_core_w final_core_h
set ratio       [expr {$final_die_w / $final_die_h}]
set ratio_slack [expr {($site_width + $aspect * $row_height) / $final_die_h}]
puts [format "Die ratio %.4f : 1, planned %.1f : 1 +- %.4f (one site and one row)" $ratio $aspect $ratio_slack]
if {abs($ratio - $aspect) > $ratio_slack} {
    miss [format "die ratio %.4f outside %.1f +- %.4f" $ratio $aspect $ratio_slack]
}

# ======================================================================
# Utilization
# ======================================================================

# Rounding the core height to half a step either way, with the width
# following, moves the core area by this share at most
set core_area  [expr {$final_core_w * $final_core_h}]
set half_step  [expr {$height_step / 2}]
set area_slack [expr {($half_step * $final_core_w + $aspect * $half_step * $final_core_h) / $core_area}]
set start_util [expr {($start(cells) + $start(macros)) / $core_area}]
set util_slack [expr {$utilization * $area_slack}]
puts [format "Starting utilization %.2f%% (%.1f um2 of cells, %.1f um2 of macros), planned %.0f%% +- %.2f" \
    [expr {100 * $start_util}] $start(cells) $start(macros) [expr {100 * $utilization}] [expr {100 * $util_slack}]]

# A starting utilization off the planned one stays open only while the
# pending list names it (row starting_utilization), and even then it is
# held to the figure that row gives, frozen_utilization in the settings,
# within the same rounding
set pending_file signoff/pending
if {![file exists $pending_file]} {
    puts "OUTLINE CHECK FAILED: no file $pending_file"
    exit 1
}
set listed 0
set handle [open $pending_file]
while {[gets $handle line] >= 0} {
    if {[lindex [split [string trim $line]] 0] eq "starting_utilization"} {
        set listed 1
    }
}
close $handle

if {abs($start_util - $utilization) <= $util_slack} {
    puts "Starting utilization within the plan"
} elseif {!$listed} {
    miss [format "starting utilization %.2f%% outside %.0f%% +- %.2f, and not in %s" \
        [expr {100 * $start_util}] [expr {100 * $utilization}] [expr {100 * $util_slack}] $pending_file]
} else {
    set frozen_slack [expr {$frozen_utilization * $area_slack}]
    puts [format "OPEN  starting utilization %.2f%% outside %.0f%% +- %.2f, pending (row starting_utilization of %s)" \
        [expr {100 * $start_util}] [expr {100 * $utilization}] [expr {100 * $util_slack}] $pending_file]
    puts [format "Starting utilization held to the pending figure %.1f%% +- %.2f" \
        [expr {100 * $frozen_utilization}] [expr {100 * $frozen_slack}]]
    if {abs($start_util - $frozen_utilization) > $frozen_slack} {
        miss [format "starting utilization %.2f%% outside the pending figure %.1f%% +- %.2f" \
            [expr {100 * $start_util}] [expr {100 * $frozen_utilization}] [expr {100 * $frozen_slack}]]
    }
}

array set end [cell_area $block]
set final_util [expr {($end(cells) + $end(macros)) / $core_area}]
set tap_util   [expr {$end(taps) / $core_area}]
puts [format "Utilization of the checked database %.2f%% (%.1f um2 of cells, %.1f um2 of macros), taps %.2f%% more, fill not counted" \
    [expr {100 * $final_util}] $end(cells) $end(macros) [expr {100 * $tap_util}]]

# ======================================================================
# Verdict
# ======================================================================

if {$misses > 0} {
    puts "OUTLINE CHECK FAILED: $misses misses"
    exit 1
}
puts "OUTLINE CHECK PASSED"
