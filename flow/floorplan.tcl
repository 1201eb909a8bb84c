# ----------------------------------------------------------------------
# floorplan.tcl    Outline, tracks, macros, pins and taps
# ----------------------------------------------------------------------

source flow/settings.tcl
set out_dir $build_dir/floorplan
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_timing_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# ======================================================================
# Outline
# ======================================================================

# Utilization counts the synthesized cells and the macros over the core.
# The core height steps by 2.16 um (eight rows), so that both core edges
# fall on the M4 track grid of the macro pins. The width then follows
# from the aspect ratio of the die.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

set height_step [expr {8 * $row_height}]
set a $aspect
set m $core_margin
set core_h [expr {(-2 * $m * ($a - 1) + sqrt(4 * $m * $m * ($a - 1) ** 2 + 4 * $a * $core_target)) / (2 * $a)}]
set core_h [snap $core_h $height_step]
set die_h  [expr {$core_h + 2 * $m}]
set core_w [snap [expr {$a * $die_h - 2 * $m}] $site_width]
set die_w  [expr {$core_w + 2 * $m}]
set derived_w $die_w
set derived_h $die_h

# The frozen outline stands; the derivation is only reported
set die_w  $die_width
set die_h  $die_height
set core_w [expr {$die_w - 2 * $m}]
set core_h [expr {$die_h - 2 * $m}]
if {abs($core_h / $height_step - round($core_h / $height_step)) > 1e-6} {
    error "floorplan: the core height $core_h um is not a multiple of $height_step um"
}
set core_util [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]

set report [open $out_dir/floorplan.rpt w]
foreach handle [list stdout $report] {
    puts $handle [format "Standard cells  %10.1f um2" $cell_area]
    puts $handle [format "Macros          %10.1f um2" $macro_area]
    puts $handle [format "Core target     %10.1f um2 at %.0f%%" $core_target [expr {100 * $utilization}]]
    puts $handle [format "Derived die     %8.3f x %8.3f um from this netlist" $derived_w $derived_h]
    puts $handle [format "Die (frozen)    %8.3f x %8.3f um, ratio %.4f" $die_w $die_h [expr {$die_w / $die_h}]]
    puts $handle [format "Core            %8.3f x %8.3f um, utilization %.2f%%" $core_w $core_h [expr {100 * $core_util}]]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $m $m [expr {$m + $core_w}] [expr {$m + $core_h}]] \
    -site      $site

# ======================================================================
# Tracks
# ======================================================================

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Every third vertical M7 track is left out of the block's grid, so the
# router never uses it and the top's beam-data bus can
set m7_group [expr {$m7_reserve_every * $m7_pitch}]
for {set track 0} {$track < $m7_reserve_every} {incr track} {
    if {$track == $m7_reserve_phase} {
        continue
    }
    set x_offset [expr {$m7_offset + $track * $m7_pitch}]
    make_tracks M7 -x_offset $x_offset -x_pitch $m7_group -y_offset $m7_offset -y_pitch $m7_pitch
}

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M4-$signal_layer_top

# ======================================================================
# Macros
# ======================================================================

set core   [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc macro_size {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: macro $name not found in the netlist"
    }
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Columns along x, from the data flow: sorter at the west end, queue between
# sweep and clipper, tile buffers at the east end around the accumulator
lassign [macro_size u_queue.u_queue_ram0.u_macro] queue_w
lassign [macro_size u_accum.u_tile0_even.u_macro] tile_w
set column(west)      $core_x0
set column(queue0)    [snap [expr {$core_x0 + $queue_x_fraction * $core_w}] $site_width]
set column(queue1)    [expr {$column(queue0) + $queue_w + $queue_gap}]
set column(tile_east) [expr {$core_x1 - $tile_w}]
set column(tile_west) [expr {$column(tile_east) - $accum_gap - $tile_w}]

puts $report ""
puts $report [format "%-30s %-20s %-4s %9s %9s" Instance Macro Orient "x (um)" "y (um)"]
foreach {name orient edge place} $macro_plan {
    lassign [macro_size $name] width height
    set x $column($place)
    if {$edge eq "north"} {
        set y [expr {$core_y1 - $height}]
    } else {
        set y $core_y0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts $report [format "%-30s %-20s %-4s %9.3f %9.3f" $name [[$inst getMaster] getName] $orient $x $y]
}

# ======================================================================
# Channel keep-outs
# ======================================================================

# The placer is kept out of the routing channel in front of each pin edge.
# Buffers may still go there, so the blockages are soft.
foreach {name orient edge place} $macro_plan {
    set box [[$block findInst $name] getBBox]
    set y0 [expr {max([$box yMin] - round($macro_halo * $dbu), [$core yMin])}]
    set y1 [expr {min([$box yMax] + round($macro_halo * $dbu), [$core yMax])}]
    if {$orient eq "R0"} {
        set x1 [expr {[$box xMin] - round($macro_halo * $dbu)}]
        set x0 [expr {$x1 - round($pin_channel * $dbu)}]
    } else {
        set x0 [expr {[$box xMax] + round($macro_halo * $dbu)}]
        set x1 [expr {$x0 + round($pin_channel * $dbu)}]
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

# ======================================================================
# Pins
# ======================================================================

place_block_pins $report
close $report

# ======================================================================
# Taps
# ======================================================================

# Rows shorter than 14 um beside a macro would get no tap, so they go
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  $min_row_run

write_db $out_dir/1_floorplan.odb
