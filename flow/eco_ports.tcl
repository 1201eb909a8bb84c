# ----------------------------------------------------------------------
# eco_ports.tcl    Port registers against the mean clock arrival
# ----------------------------------------------------------------------

# Sourced by eco.tcl after clock_balance.tcl, whose port_registers it
# uses. A register's latency here is the SDC's own measure: midway
# between early and late arrival, at each corner, with the SRAMs and the
# clock gates left out of the mean. The tree stage takes the late arrival
# at the slow corner, which put the mean 26 ps later than sign-off did in
# run F3.

# ======================================================================
# Latencies
# ======================================================================

# {register {corner ps}} of one clock, by database instance name
proc register_latencies {clock} {
    set all [::clock_arrival::latencies $::macro_names]
    if {![dict exists $all $clock]} {
        error "eco_ports: $clock reaches no register"
    }
    set found {}
    dict for {pin corners} [dict get $all $clock] {
        set times {}
        dict for {corner seconds} $corners {
            dict set times $corner [expr {$seconds * 1e12}]
        }
        dict set found [[sta::sta_to_db_inst [$pin instance]] getName] $times
    }
    return $found
}

# {corner ps}
proc corner_means {latencies} {
    set sums {}
    dict for {pin times} $latencies {
        dict for {corner time} $times {
            if {![dict exists $sums $corner]} { dict set sums $corner 0.0 }
            dict set sums $corner [expr {[dict get $sums $corner] + $time}]
        }
    }
    set count [dict size $latencies]
    return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# Offsets from the mean at each corner, and the largest in size
proc corner_offsets {times means} {
    return [dict map {corner time} $times {expr {$time - [dict get $means $corner]}}]
}
proc largest_offset {offsets} {
    set worst 0.0
    dict for {corner offset} $offsets {
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

# ======================================================================
# Tree structure
# ======================================================================

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ======================================================================
# Late port registers
# ======================================================================

# The late port registers of run F3 sat in one corner of the tree, where
# the level above the leaves drives a long wire (46 ps to one leaf's
# input at SS), so no leaf nearby was near the mean. A leaf that clocks a
# port register more than `allowed` ps after the mean gets a second
# buffer beside it, on the same input net, that drives those port
# registers alone. Lightly loaded, it switches earlier than the leaf.
proc split_late_port_leaves {clock allowed buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        error "eco_ports: no master $buffer_master"
    }
    lassign [port_registers $clock] registers ports
    set latencies [register_latencies $clock]
    set means [corner_means $latencies]

    # Late port registers by leaf net
    set groups {}
    dict for {name pin} $ports {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![dict exists $latencies [$inst getName]]} {
            continue
        }
        set offset [largest_offset [corner_offsets [dict get $latencies [$inst getName]] $means]]
        if {$offset <= $allowed} {
            continue
        }
        set iterm [$inst findITerm CLK]
        dict lappend groups [[$iterm getNet] getName] [list $iterm $offset]
    }

    set split 0
    dict for {leaf_name members} $groups {
        set leaf_net [$block findNet $leaf_name]
        set leaf [net_driver $leaf_net]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            puts "Leaf $leaf_name: driven by no buffer; left"
            continue
        }
        set input_net [[$leaf findITerm A] getNet]
        set buffer_name [format "clkport_%s_%d" $clock $split]
        set buffer [odb::dbInst_create $block $master $buffer_name]
        [$buffer findITerm A] connect $input_net
        set output_net [odb::dbNet_create $block "${buffer_name}_net"]
        $output_net setSigType CLOCK
        [$buffer findITerm Y] connect $output_net

        # Beside the leaf, between it and its port registers
        lassign [$leaf getLocation] x y
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm offset
            lassign [$iterm getAvgXY] found px py
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
            $iterm disconnect
            $iterm connect $output_net
        }
        set count [llength $members]
        $buffer setLocation [expr {($x + $sum_x / $count) / 2}] [expr {($y + $sum_y / $count) / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "Leaf %s: %d port registers up to %+.1f ps from the mean moved to %s" $leaf_name $count \
            [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]] $buffer_name]
        incr split
    }
    puts [format "Port registers of %s: %d leaves split, mean %s" $clock $split \
        [dict map {corner time} $means {format %.1f $time}]]
}

# ======================================================================
# Report
# ======================================================================

# The ten port registers farthest from the mean at any corner
proc report_port_offsets {clock file} {
    lassign [port_registers $clock] registers ports
    set latencies [register_latencies $clock]
    set means [corner_means $latencies]
    set rows {}
    dict for {name pin} $ports {
        set inst_name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        if {[dict exists $latencies $inst_name]} {
            set offset [largest_offset [corner_offsets [dict get $latencies $inst_name] $means]]
            lappend rows [list [expr {abs($offset)}] $offset $name]
        }
    }
    set handle [open $file a]
    puts $handle [format "%s: %d registers, %d port registers, mean %s ps" $clock [dict size $latencies] \
        [llength $rows] [dict map {corner time} $means {format %.1f $time}]]
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
        lassign $row size offset name
        puts $handle [format "  %-60s %+7.1f ps" $name $offset]
    }
    close $handle
}
