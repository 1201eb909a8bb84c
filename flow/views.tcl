# ----------------------------------------------------------------------
# views.tcl    Hand-off views of the final layout
# ----------------------------------------------------------------------

source flow/backend.tcl
source flow/m7_tracks.tcl
set view_dir  $build_dir/views
set model_dir $build_dir/timing_model
file mkdir $view_dir $model_dir

# One view a session: abstract (parasitics and LEF), liberty (one corner)
# or sdc (one mode)
set view   [setting_from_env VIEW_KIND abstract]
set corner [string toupper [setting_from_env VIEW_CORNER SS]]
set mode   [setting_from_env VIEW_MODE func]

read_db $build_dir/final/frac_slice.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [$tech findLayer M7]
set_thread_count $threads
m7_track_grid $dbu $m7

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ======================================================================
# Parasitics
# ======================================================================

# The kit has one set of extraction rules, so this one file serves the
# SS, TT and FF corners alike
if {$view eq "abstract"} {
    read_timing_libraries
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/frac_slice.spef
}

# ======================================================================
# Abstract
# ======================================================================

# The block keeps M1 to M6 whole, so those layers are obstructed over the
# full outline. On M7 every third track belongs to the top, so M7 is
# obstructed shape by shape, merged along each track only, and the
# reserved tracks stay open. The M7 straps are the supply pins. Implant
# layers mean nothing to the top's router and are left out.
proc note_m7_shape {box {x 0} {y 0}} {
    global m7_spans
    set column [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    lappend m7_spans($column) [list [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]]
}

if {$view eq "abstract"} {
    set lef_file $view_dir/frac_slice.lef
    foreach name {core_clk cfg_clk} {
        [$block findBTerm $name] setSigType CLOCK
    }
    write_abstract_lef -bloat_occupied_layers $lef_file

    set merge_gap [expr {round(1.0 * $dbu)}]
    array set m7_spans {}

    # M7 wires and via pads of every signal and clock net
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set path_itr   [odb::dbWirePathItr]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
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
                            note_m7_shape $via_box $x $y
                        }
                    }
                } elseif {[$shape getTechLayer] eq $m7} {
                    note_m7_shape $shape
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7} {
            note_m7_shape $box
        }
    }

    # Spans on one track closer than the merge gap become one rectangle
    set m7_rects {}
    foreach column [array names m7_spans] {
        lassign $column x0 x1
        set spans [lsort -integer -index 0 $m7_spans($column)]
        lassign [lindex $spans 0] y0 y1
        foreach span [lrange $spans 1 end] {
            lassign $span low high
            if {$low - $y1 < $merge_gap} {
                set y1 [expr {max($y1, $high)}]
            } else {
                lappend m7_rects [list $x0 $y0 $x1 $y1]
                lassign $span y0 y1
            }
        }
        lappend m7_rects [list $x0 $y0 $x1 $y1]
    }

    set on_reserved 0
    foreach rect $m7_rects {
        lassign $rect x0 y0 x1 y1
        if {[m7_track_conflict $x0 $x1] ne ""} {
            incr on_reserved
        }
    }

    # Rewrite the obstruction section
    set stream [open $lef_file r]
    set lines  [split [string trimright [read $stream] \n] \n]
    close $stream
    set kept   {}
    set in_obs 0
    set keep   1
    foreach line $lines {
        if {$line eq "  OBS"} {
            set in_obs 1
        } elseif {$in_obs && $line eq "  END"} {
            if {[llength $m7_rects] > 0} {
                lappend kept "    LAYER M7 ;"
                foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $m7_rects]] {
                    lassign $rect x0 y0 x1 y1
                    lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" [um $x0] [um $y0] [um $x1] [um $y1]]
                }
            }
            set in_obs 0
            set keep 1
        } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer_name]} {
            set layer [$tech findLayer $layer_name]
            set keep  [expr {[$layer getType] in {ROUTING CUT} && [$layer getNumber] < [$m7 getNumber]}]
        }
        if {$keep} {
            lappend kept $line
        }
    }
    set stream [open $lef_file w]
    puts $stream [join $kept \n]
    close $stream

    puts [format "Abstract M7 obstructions: %d rectangles in %d columns, %d near a reserved track" \
        [llength $m7_rects] [array size m7_spans] $on_reserved]
    if {$on_reserved > 0} {
        error "views: $on_reserved M7 obstructions of the abstract come within spacing of a reserved track"
    }

    # ------------------------------------------------------------------
    # Pin and track report
    # ------------------------------------------------------------------

    set groups {
        s_axis_vtx_*  m_axis_pix_*  ring_in_*  ring_out_*  core_clk  cfg_clk
        core_rst_n    cfg_rst_n     scan_en    test_mode   scan_in*  scan_out*
    }
    set report [open $view_dir/pins.rpt w]
    puts $report "Pins of frac_slice, from [file tail $lef_file] and the final database (um)"
    puts $report ""
    puts $report [format "%-14s %-6s %-6s %-6s %5s %10s %10s %10s" \
        Ports Side Layer Dir Count From To Depth]
    foreach group $groups {
        set count 0
        set sides {}
        set layers {}
        set dirs {}
        set low  1e9
        set high -1e9
        set depth 0
        foreach bterm [$block getBTerms] {
            if {![string match $group [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            incr count
            lappend dirs [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                    if {[$box xMin] == [$die xMin]} {
                        set side west
                    } elseif {[$box xMax] == [$die xMax]} {
                        set side east
                    } elseif {[$box yMin] == [$die yMin]} {
                        set side south
                    } else {
                        set side north
                    }
                    lappend sides $side
                    if {$side in {west east}} {
                        set center [expr {([$box yMin] + [$box yMax]) / 2}]
                        set depth  [expr {max($depth, [$box getDX])}]
                    } else {
                        set center [expr {([$box xMin] + [$box xMax]) / 2}]
                        set depth  [expr {max($depth, [$box getDY])}]
                    }
                    set low  [expr {min($low, [um $center])}]
                    set high [expr {max($high, [um $center])}]
                }
            }
        }
        puts $report [format "%-14s %-6s %-6s %-6s %5d %10.3f %10.3f %10.3f" $group \
            [join [lsort -unique $sides] /] [join [lsort -unique $layers] /] \
            [join [lsort -unique $dirs] /] $count $low $high [um $depth]]
    }

    puts $report ""
    puts $report [format "Reserved M7 tracks: %d, at x = %.3f + %.3f k um, M7 pitch %.3f um, track 0 of every %d" \
        [m7_track_count [$die xMax]] [um $m7_track(first)] [um $m7_track(group)] $m7_pitch $m7_reserve_every]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m7} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set straps [lsort -integer -index 0 $straps]
        lassign [lindex $straps 0] x0 y0 x1 y1
        lassign [lindex $straps 1] next_x0
        set track [expr {round(double(($x0 + $x1) / 2 - round($m7_offset * $dbu)) / round($m7_pitch * $dbu))}]
        puts $report [format "%s straps on M7: %d, %.3f um wide, first at x = %.3f um (track %d of 3), pitch %.3f um, y %.3f to %.3f um" \
            [$net getName] [llength $straps] [um [expr {$x1 - $x0}]] [um [expr {($x0 + $x1) / 2}]] \
            [expr {$track % $m7_reserve_every}] [um [expr {$next_x0 - $x0}]] [um $y0] [um $y1]]
    }
    puts $report [format "M7 obstructions: %d rectangles, every one clear of the reserved tracks" [llength $m7_rects]]
    close $report
}

# ======================================================================
# Timing sessions
# ======================================================================

# Liberty and SDC views are timed on the extracted layout with the tree
# built, so that the port budgets follow the mean clock arrival
if {$view in {liberty sdc}} {
    set corner_libs {}
    foreach lib $slow_libs {
        lappend corner_libs [string map [list _SS_ _${corner}_] $lib]
    }
    suppress_message STA 1212
    foreach lib [concat $corner_libs $macro_libs] {
        read_liberty $lib
    }
    read_spef $view_dir/frac_slice.spef
    set ::env(FRAC_MODE) $mode
    set ::clock_tree_built 1
}

if {$view eq "sdc"} {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_sdc $view_dir/frac_slice_$mode.sdc
}

# ======================================================================
# Liberty
# ======================================================================

# Each Liberty view is written in a session with its corner alone, from an
# SDC without set_driving_cell and set_load. With several corners loaded,
# every view gets the slow clock-to-output, and a driving cell on the clock
# port adds its delay to every arc.
if {$view eq "liberty"} {
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
    set library   frac_slice_[string tolower $corner]
    set raw_file  $model_dir/$library.raw.lib
    write_timing_model -library_name $library $raw_file
}

# Timing figures of every data port, in ps, from the port pin's own
# arrivals and slacks. The setup and hold constraints are put in the form
# of write_timing_model (data delay less capture latency, plus the check)
# from the slack: setup = period - uncertainty - arrival - slack, and
# hold = arrival - uncertainty - slack.
proc port_figures {} {
    set figures {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {core_clk cfg_clk VDD VSS}} {
            continue
        }
        set pin [sta::get_port_pin $port]
        set entry [dict create direction [get_property $port direction]]
        foreach side {max min} {
            foreach edge {rise fall} {
                dict set entry arrival_${side}_$edge [get_property $pin arrival_${side}_$edge]
                dict set entry slack_${side}_$edge   [get_property $pin slack_${side}_$edge]
            }
        }
        dict set figures $name $entry
    }
    return $figures
}

proc is_number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# A port is compared only where it is timed against a clock both ways.
# The resets are bounded by set_max_delay alone and have no hold check.
proc is_timed {figures} {
    foreach key {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        if {![is_number [dict get $figures $key]]} {
            return 0
        }
    }
    if {[dict get $figures direction] eq "output"} {
        return 1
    }
    foreach key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        if {![is_number [dict get $figures $key]]} {
            return 0
        }
    }
    return 1
}

# Setup and hold uncertainty of a clock, from the first path of one of
# its input ports: required = edge + latency - uncertainty - setup check,
# and required = latency + uncertainty + hold check. A path end lives only
# until the next search, so each is read at once.
proc clock_uncertainty {clock port} {
    set period [get_property [get_clocks $clock] period]
    set end [lindex [find_timing_paths -from [get_ports $port] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1] 0]
    set setup [expr {$period + 1e12 * ([$end target_clk_delay] - [$end margin] - [$end data_required_time])}]
    set end [lindex [find_timing_paths -from [get_ports $port] -path_delay min \
        -group_path_count 1 -endpoint_path_count 1] 0]
    set hold [expr {1e12 * ([$end data_required_time] - [$end target_clk_delay] - [$end margin])}]
    return [list $period $setup $hold]
}

# Liberty arcs of the model, as {pin {type {related rf value}}}, with the
# value of a table at the port load
proc liberty_arcs {file load} {
    set arcs    {}
    set pin     ""
    set type    ""
    set related ""
    set table   ""
    set stream [open $file r]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
            set related ""
        } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
            set table constraint
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            set table delay
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table transition
        } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
            set axis [split [string map {" " ""} $index] ,]
        } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
            set values [split [string map {" " ""} $values] ,]
            if {$table eq "transition"} {
                continue
            }
            if {[llength $values] == 1} {
                set value [lindex $values 0]
            } else {
                set value [table_at $axis $values $load]
            }
            dict set arcs $pin $type $related $edge $value
        }
    }
    close $stream
    return $arcs
}

proc table_at {axis values x} {
    for {set i 1} {$i < [llength $axis] - 1 && [lindex $axis $i] < $x} {incr i} {}
    set x0 [lindex $axis [expr {$i - 1}]]
    set x1 [lindex $axis $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# The flat timing takes the output load of the mode's own SDC
if {$view eq "liberty"} {
    set stream [open $sdc_file r]
    set found  [regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]} [read $stream] -> port_load]
    close $stream
    if {!$found} {
        error "views: no set_load on all outputs in $sdc_file"
    }
    set_load $port_load [all_outputs]
    set raw_arcs [liberty_arcs $raw_file $port_load]

    # ------------------------------------------------------------------
    # Flat timing with the SDC's derates, and without them
    # ------------------------------------------------------------------

    # write_timing_model sets the SDC's derates aside, so its arcs are
    # nominal. The flat timing is read twice, with the derates and after
    # unset_timing_derate. A setup or hold arc must equal the nominal flat
    # figure and is shifted by what the derates add. A clock-to-output
    # table loads its driver without the wire inside the block, so it is
    # shifted to the derated flat arrival at the SDC's port load.
    set derated [port_figures]
    set clock_figures {}
    foreach clock {core_clk cfg_clk} {
        dict for {pin types} $raw_arcs {
            if {[dict exists $types setup_rising $clock] && [dict exists $derated $pin]
                    && [is_timed [dict get $derated $pin]]} {
                dict set clock_figures $clock [clock_uncertainty $clock $pin]
                break
            }
        }
    }

    # Insertion delay of each register, midway between early and late as
    # the port budgets take it, with the derates in
    set latency {}
    foreach clock {core_clk cfg_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            dict set latency $clock [get_full_name [$pin instance]] [expr {1e12 * [lindex [dict values $corners] 0]}]
        }
    }

    # Registers that face the data ports, found from each port
    set port_registers {}
    foreach port [get_ports {s_axis_vtx_* m_axis_pix_* ring_* scan_in* scan_out*}] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach end $ends {
            if {![$end is_top_level_port]} {
                dict set port_registers [get_full_name [$end instance]] $name
            }
        }
    }

    unset_timing_derate
    set nominal [port_figures]

    # ------------------------------------------------------------------
    # Arcs against the flat timing
    # ------------------------------------------------------------------

    set rows {}
    set shifts {}
    set mismatches {}
    dict for {pin types} $raw_arcs {
        if {![dict exists $derated $pin]} {
            continue
        }
        dict for {type relations} $types {
            dict for {related edges} $relations {
                lassign [dict get $clock_figures $related] period setup_uncertainty hold_uncertainty
                dict for {edge raw} $edges {
                    set flat {}
                    foreach figures [list $nominal $derated] {
                        set side    [expr {$type eq "hold_rising" ? "min" : "max"}]
                        set arrival [dict get $figures $pin arrival_${side}_$edge]
                        set slack   [dict get $figures $pin slack_${side}_$edge]
                        if {![is_timed [dict get $figures $pin]]} {
                            lappend flat {}
                        } elseif {$type eq "setup_rising"} {
                            lappend flat [expr {$period - $setup_uncertainty - $arrival - $slack}]
                        } elseif {$type eq "hold_rising"} {
                            lappend flat [expr {$arrival - $hold_uncertainty - $slack}]
                        } else {
                            lappend flat $arrival
                        }
                    }
                    lassign $flat flat_nominal flat_derated
                    if {$flat_nominal eq "" || $flat_derated eq ""} {
                        lappend rows [list $pin $related $type $edge $raw - - $raw]
                        continue
                    }
                    if {$type eq "rising_edge"} {
                        set shift [expr {$flat_derated - $raw}]
                    } else {
                        if {abs($flat_nominal - $raw) > 0.5} {
                            lappend mismatches [format "%s %s %s: Liberty %.2f ps, flat %.2f ps" \
                                $pin $type $edge $raw $flat_nominal]
                        }
                        set shift [expr {$flat_derated - $flat_nominal}]
                    }
                    set delivered [expr {$raw + $shift}]
                    dict set shifts $pin $type $edge $shift
                    lappend rows [list $pin $related $type $edge $raw $flat_nominal $flat_derated $delivered]
                    if {$type eq "rising_edge"} {
                        lappend rows [list $pin $related earliest_output $edge - \
                            [dict get $nominal $pin arrival_min_$edge] [dict get $derated $pin arrival_min_$edge] -]
                    }
                }
            }
        }
    }
    if {[llength $mismatches] > 0} {
        puts [join $mismatches \n]
        error "views: [llength $mismatches] Liberty arcs of $library differ from the flat timing without derates"
    }

    # ------------------------------------------------------------------
    # Delivered Liberty
    # ------------------------------------------------------------------

    # Every value of a shifted arc moves by its shift. VDD and VSS become
    # supply pins, and the area is the outline's.
    set stream [open $raw_file r]
    set lines  [split [string trimright [read $stream] \n] \n]
    close $stream
    set out   {}
    set skip  0
    set pin   ""
    set type  ""
    set table ""
    foreach line $lines {
        if {$skip > 0} {
            incr skip -1
            continue
        }
        if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{} $line -> indent supply]} {
            set kind [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}]
            lappend out "${indent}pg_pin(\"$supply\") \{" "${indent}  voltage_name : $supply ;" \
                "${indent}  pg_type : $kind ;" "${indent}\}"
            set skip 3
            continue
        }
        if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
            lappend out $line "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0.0);"
            continue
        }
        if {[regexp {^(\s*)area :} $line -> indent]} {
            lappend out [format "%sarea : %.3f ;" $indent [expr {[um [$die dx]] * [um [$die dy]]}]]
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
            set table constraint
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            set table delay
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table transition
        } elseif {$table ne "transition" && [dict exists $shifts $pin $type $edge] \
                && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
            set shift [dict get $shifts $pin $type $edge]
            set shifted {}
            foreach value [split [string map {" " ""} $values] ,] {
                lappend shifted [format %.5f [expr {$value + $shift}]]
            }
            set line "$head[join $shifted ,]$tail"
        }
        lappend out $line
    }
    set stream [open $view_dir/$library.lib w]
    puts $stream [join $out \n]
    close $stream
    file delete $raw_file
    puts "Liberty $library: [dict size $shifts] ports shifted to the derated flat timing"

    # ------------------------------------------------------------------
    # Figures for the timing report
    # ------------------------------------------------------------------

    set stream [open $model_dir/arcs_[string tolower $corner].tsv w]
    puts $stream "# corner\tport\tclock\tarc\tedge\tliberty_nominal\tflat_nominal\tflat_derated\tdelivered"
    foreach row $rows {
        lassign $row pin related type edge raw flat_nominal flat_derated delivered
        puts $stream [join [list $corner $pin $related $type $edge $raw $flat_nominal $flat_derated $delivered] \t]
    }
    close $stream

    set stream [open $model_dir/clocks_[string tolower $corner].tsv w]
    puts $stream "# corner\tclock\tregister\tlatency\tport"
    dict for {clock registers} $latency {
        dict for {register value} $registers {
            set port -
            if {[dict exists $port_registers $register]} {
                set port [dict get $port_registers $register]
            }
            puts $stream [join [list $corner $clock $register [format %.3f $value] $port] \t]
        }
    }
    dict for {clock values} $clock_figures {
        lassign $values period setup_uncertainty hold_uncertainty
        puts $stream [format "# %s period %.1f setup uncertainty %.1f hold uncertainty %.1f port load %.2f" \
            $clock $period $setup_uncertainty $hold_uncertainty $port_load]
    }
    close $stream
}
