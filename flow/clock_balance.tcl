# ----------------------------------------------------------------------
# clock_balance.tcl    Macro clock gates, and port registers near the mean
# ----------------------------------------------------------------------

# Sourced by cts.tcl. The first procedure runs before the tree is built,
# the second after it, with clocks propagated and the placement legal.

# ======================================================================
# Clock gates of the SRAMs
# ======================================================================

# A clock gate that drives an SRAM clock pin has no tree below it, so the
# gate itself drives the wire to the pin. In run F2 the two sorter gates,
# the kit's smallest ICG, gave 401 and 387 ps of slew there against the
# 320 ps limit. A gate that drives one SRAM alone takes the fourfold size
# and moves beside the SRAM's clock pin; the placement is legalized
# afterwards.
proc strengthen_macro_gates {gate_master} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $gate_master]
    if {$master eq "NULL"} {
        error "clock_balance: no master $gate_master"
    }
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set macro_pin ""
        set macros {}
        set other_loads 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_pin $iterm
                lappend macros [[$iterm getInst] getName]
            } elseif {[$iterm getInst] ne $inst} {
                incr other_loads
            }
        }
        # Gates shared by several SRAMs or with registers below them get
        # a tree or sit between their loads; F2 found no slew miss there
        if {$macro_pin eq "" || $other_loads > 0 || [llength [lsort -unique $macros]] != 1} {
            continue
        }
        set old [[$inst getMaster] getName]
        if {$old ne $gate_master} {
            replace_cell [$inst getName] $gate_master
        }
        lassign [$macro_pin getAvgXY] found x y
        if {!$found} {
            error "clock_balance: clock pin of [[$macro_pin getInst] getName] has no shape"
        }
        # Outside the macro's halo, on the side of its pins
        set macro_box [[$macro_pin getInst] getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set gap [expr {int(4.0 * $dbu)}]
        if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
            set x [expr {[$macro_box xMin] - $gap - [[$inst getMaster] getWidth]}]
        } else {
            set x [expr {[$macro_box xMax] + $gap}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "Clock gate %s: %s -> %s, moved beside %s/%s" [$inst getName] $old $gate_master \
            [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName]]
        incr changed
    }
    puts "Clock gates that drive one SRAM alone: $changed"
    return $changed
}

# ======================================================================
# Port registers
# ======================================================================

# A time property in ps; the ASAP7 libraries set the user unit to ps, and
# a value in seconds would show as a tiny number
proc time_ps {value} {
    if {abs($value) > 0 && abs($value) < 1e-6} {
        return [expr {$value * 1e12}]
    }
    return $value
}

# Latest arrival of a pin's clock, in ps, at the corner that is slowest
proc clock_arrival_ps {pin} {
    set rise [get_property $pin arrival_max_rise]
    if {![string is double -strict $rise]} {
        error "clock_balance: no clock arrival at [get_full_name $pin]"
    }
    return [time_ps $rise]
}

# Clock pins of the registers of one clock, by instance name; SRAMs and
# clock gates are no registers here, as they are no sinks of the balance
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fake* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        dict set pins [get_full_name $cell] $pin
    }
    if {![dict size $pins]} {
        error "clock_balance: $clock reaches no register"
    }
    return $pins
}

proc mean_arrival_ps {pins} {
    set sum 0.0
    dict for {name pin} $pins {
        set sum [expr {$sum + [clock_arrival_ps $pin]}]
    }
    return [expr {$sum / [dict size $pins]}]
}

# Registers that a port's path starts or ends at. The test controls,
# resets and clocks make no port path of mode func.
proc port_registers {clock} {
    set skipped {core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $skipped} {
            lappend inputs $port
        }
    }
    set registers [register_clock_pins $clock]
    set found {}
    foreach inst [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                         [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
        set name [get_full_name $inst]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    return [list $registers $found]
}

# Brings each port register whose clock arrives more than `allowed` ps
# before the mean of all registers of its clock back toward the mean, by
# its own delay buffers in front of its clock pin (about 18 ps each at
# SS). The sign-off bar is 5% of the period (47 ps); `allowed` keeps a
# margin for routing.
#
# Late registers are only reported. Moving them onto an earlier tree net
# was tried on the tree of run F3: each net that took a register passed
# 20 ps more delay to its own leaves, and the worst port register went
# from 45.1 to 67.4 ps off the mean.
proc balance_port_registers {clock allowed delay_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $delay_master]
    if {$master eq "NULL"} {
        error "clock_balance: no master $delay_master"
    }
    lassign [port_registers $clock] registers ports
    set mean [mean_arrival_ps $registers]

    set early {}
    set late 0
    dict for {name pin} $ports {
        set arrival [clock_arrival_ps $pin]
        if {$arrival < $mean - $allowed} {
            lappend early [list $name $pin $arrival]
        } elseif {$arrival > $mean + $allowed} {
            incr late
            puts [format "Port register %s: %.1f ps, mean %.1f ps, late; left" $name $arrival $mean]
        }
    }

    set delayed 0
    foreach entry $early {
        lassign $entry name pin arrival
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$inst findITerm CLK]
        set count [expr {max(1, min(3, int(ceil(($mean - $allowed / 2.0 - $arrival) / 18.0))))}]
        lassign [$iterm getAvgXY] found rx ry
        set net [$iterm getNet]
        $iterm disconnect
        for {set k 0} {$k < $count} {incr k} {
            set buffer_name [format "clkdly_%s_%d_%d" $clock $delayed $k]
            set buffer [odb::dbInst_create $block $master $buffer_name]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "${buffer_name}_net"]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            $buffer setLocation $rx $ry
            $buffer setPlacementStatus PLACED
        }
        $iterm connect $net
        incr delayed
        puts [format "Port register %s: %.1f ps, mean %.1f ps, early; %d delay buffers before its clock pin" \
            $name $arrival $mean $count]
    }
    puts [format "Port registers of %s: %d, %d early delayed, %d late left, mean arrival %.1f ps over %d registers" \
        $clock [dict size $ports] $delayed $late $mean [dict size $registers]]
}

# The ten port registers farthest from the mean, and the mean
proc report_port_skew {clock file} {
    lassign [port_registers $clock] registers ports
    set mean [mean_arrival_ps $registers]
    set rows {}
    dict for {name pin} $ports {
        set arrival [clock_arrival_ps $pin]
        lappend rows [list [expr {abs($arrival - $mean)}] $name $arrival]
    }
    set handle [open $file a]
    puts $handle [format "%s: mean arrival %.1f ps over %d registers, %d port registers" \
        $clock $mean [dict size $registers] [llength $rows]]
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
        lassign $row distance name arrival
        puts $handle [format "  %-60s %7.1f ps, %6.1f from the mean" $name $arrival $distance]
    }
    close $handle
}
