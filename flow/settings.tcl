# ----------------------------------------------------------------------
# settings.tcl    Flow settings and kit files of frac_slice
# ----------------------------------------------------------------------

# ======================================================================
# Kit and run
# ======================================================================

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design       frac_slice
set flow_home    [setting_from_env FLOW_HOME /opt/orfs/flow]
set platform_dir $flow_home/platforms/asap7
set build_dir    [setting_from_env BUILD_DIR build/frac_slice]
set threads      [setting_from_env THREADS 8]
set sdc_file     [setting_from_env SDC_FILE constraints/frac_slice.sdc]

# The first flavour gives the flops, the clock buffers and the taps
set vt_list      [setting_from_env VT_LIST "L R"]
set vt_first     [lindex $vt_list 0]

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach vt $vt_list {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names  {fakeram_256x64 fakeregfile_128x64}
set macro_lefs   {}
set macro_libs   {}
foreach macro $macro_names {
    lappend macro_lefs $platform_dir/lef/$macro.lef
    lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
}

# Slow corner libraries, unpacked by make into the build folder
set lib_dir      $build_dir/lib
set slow_libs    {}
foreach vt $vt_list {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        lappend slow_libs $lib_dir/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_$date.lib
    }
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set seq_lib      $lib_dir/asap7sc7p5t_SEQ_${vt_first}VT_SS_nldm_220123.lib

# ======================================================================
# Synthesis
# ======================================================================

set clock_period_ps 941
set units        {u_front u_sweep u_queue u_clip u_raster u_accum u_ctrl}

# DFFHQx4 has no scan twin, and the small drive strengths crowd the pins
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_hi       [list TIEHIx1_ASAP7_75t_$vt_first H]
set tie_lo       [list TIELOx1_ASAP7_75t_$vt_first L]

# ======================================================================
# Floorplan
# ======================================================================

set site         asap7sc7p5t
set row_height   0.270
set site_width   0.054
set utilization  0.52
set aspect       1.6
set core_margin  2.16

# The outline is fixed from RTL freeze on: derived from 52% utilization at
# 1.6 : 1 by the rule in floorplan.tcl on the netlist of run P5, and kept
# so whatever later synthesis gives. floorplan.tcl prints the derivation
# from the present netlist beside it.
set die_width    259.200
set die_height   162.000

# Starting utilization in the frozen outline once the exact lanes of review
# case R3 and the crossing correction of findings E2 and X3 were in, which
# the floorplan check holds within 2 points
set frozen_utilization 0.572

# Macro keep-outs, in um
set macro_halo   2.0
set pin_channel  7.0
set queue_gap    [expr {2 * ($macro_halo + $pin_channel) + 4.0}]
set accum_gap    [expr {2 * ($macro_halo + $pin_channel) + 12.0}]
set min_row_run  14.0

# Planned orientation of each macro, the core edge it is flush with and
# its column along x. The even macros of both tile buffers share the north
# channel, and the odd ones the south channel.
set macro_plan {
    u_front.u_sort_ram0.u_macro    MY  north  west
    u_front.u_sort_ram1.u_macro    MY  south  west
    u_queue.u_queue_ram0.u_macro   MY  north  queue0
    u_queue.u_queue_ram1.u_macro   R0  north  queue1
    u_accum.u_tile0_even.u_macro   MY  north  tile_west
    u_accum.u_tile1_even.u_macro   R0  north  tile_east
    u_accum.u_tile0_odd.u_macro    MY  south  tile_west
    u_accum.u_tile1_odd.u_macro    R0  south  tile_east
}

# Queue macros start this far along the core width, between sweep and clipper
set queue_x_fraction 0.36

# Pin sides, as patterns of port names
set pin_sides {
    west   {s_axis_vtx_*}
    east   {m_axis_pix_*}
    south  {ring_in_* core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode scan_in*}
    north  {ring_out_* scan_out*}
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ======================================================================
# Routing layers and reserved tracks
# ======================================================================

set signal_layer_bottom M2
set signal_layer_top    M7

# Every third M7 track over the block belongs to the top's beam-data bus
set m7_pitch         0.064
set m7_offset        0.016
set m7_reserve_every 3
set m7_reserve_phase 0

# ======================================================================
# Scan
# ======================================================================

# The last chain holds the cfg_clk flops
set scan_chains      48
set scan_max_length  500
set scan_cfg_chain   [expr {$scan_chains - 1}]
set scan_swap {
    DFFHQNx1_ASAP7_75t_* SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_* SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_* SDFHx3_ASAP7_75t_
}

# ======================================================================
# Placement
# ======================================================================

set place_density    0.62
set tap_cell         TAPCELL_ASAP7_75t_$vt_first
set tap_distance     25

# ======================================================================
# Session
# ======================================================================

# Timing libraries are not kept in the database, so every OpenROAD
# stage reads them again
proc read_timing_libraries {} {
    suppress_message STA 1212
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

# Every supply pin must sit on a supply net, new buffers included
proc check_supplies {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                if {$unconnected < 10} {
                    puts "Supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
                }
                incr unconnected
            }
        }
    }
    if {$unconnected > 0} {
        error "$unconnected supply pins are unconnected"
    }
}

# Pins go on their planned side, in the span of the edge that no macro
# covers. Placed before and after the first placement, so it is a proc.
proc place_block_pins {{report ""}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set clear [expr {$::macro_halo + 1.0}]

    # Free span of each edge, between the macros flush with it
    set low(west)   [expr {double([$core yMin]) / $dbu}]
    set high(west)  [expr {double([$core yMax]) / $dbu}]
    set low(south)  [expr {double([$core xMin]) / $dbu}]
    set high(south) [expr {double([$core xMax]) / $dbu}]
    set low(east)   $low(west)
    set high(east)  $high(west)
    set low(north)  $low(south)
    set high(north) $high(south)
    foreach {name orient edge place} $::macro_plan {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {double([$box xMin]) / $dbu - $clear}]
        set x1 [expr {double([$box xMax]) / $dbu + $clear}]
        set y0 [expr {double([$box yMin]) / $dbu - $clear}]
        set y1 [expr {double([$box yMax]) / $dbu + $clear}]
        if {$place eq "west"} {
            if {$edge eq "south"} {
                set low(west) [expr {max($low(west), $y1)}]
            } else {
                set high(west) [expr {min($high(west), $y0)}]
            }
        }
        if {$place eq "tile_east"} {
            if {$edge eq "south"} {
                set low(east) [expr {max($low(east), $y1)}]
            } else {
                set high(east) [expr {min($high(east), $y0)}]
            }
        }
        if {$edge eq "south"} {
            if {$place eq "west"} {
                set low(south) [expr {max($low(south), $x1)}]
            } elseif {$place eq "tile_west"} {
                set high(south) [expr {min($high(south), $x0)}]
            }
        } else {
            if {$place eq "queue1"} {
                set low(north) [expr {max($low(north), $x1)}]
            } elseif {$place eq "tile_west"} {
                set high(north) [expr {min($high(north), $x0)}]
            }
        }
    }

    set region_side {west left east right south bottom north top}
    foreach {side patterns} $::pin_sides {
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                lappend names [get_full_name $port]
            }
        }
        set region [format "%s:%.3f-%.3f" [dict get $region_side $side] $low($side) $high($side)]
        puts "Pins $side: [llength $names] in $region"
        if {$report ne ""} {
            puts $report [format "Pins %-6s %4d  %s" $side [llength $names] $region]
        }
        set_io_pin_constraint -pin_names $names -region $region
    }
    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical \
        -min_distance 2 -min_distance_in_tracks
}
