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

# A free name for the next port buffer of a clock. The global-route stage
# may split in more than one pass, and the routed ECO renames the buffers
# of that stage before it splits again.
proc free_port_buffer_name {block clock} {
    for {set index 0} {1} {incr index} {
        set name [format "clkport_%s_%d" $clock $index]
        if {[$block findInst $name] eq "NULL" && [$block findNet "${name}_net"] eq "NULL"} {
            return $name
        }
    }
}

# The late port registers sit below leaves that hang far out on a long
# branch net: in run F14's clock tree the branch buffer
# clkbuf_5_29_0_core_clk_regs drove eleven leaves up to 66 um away, and
# the input of one of them, 63 um away, switched 58 ps after its output at
# SS. A second buffer beside such a leaf, on the same net, adds load to
# that net and starts from the same slow edge: on F14's layout with wires
# estimated from placement it took the worst port register from 64.0 to
# 72.5 ps after the mean. So the port registers of a leaf that are more
# than `allowed` ps after the mean move to a buffer of their own that hangs
# on the leaf's input net beside that net's driver, where the edge is still
# fast, and drives the wire to them. On the same estimate one such pass
# put every port register within 33.5 ps of the mean.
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
        # Only a buffer's input carries the same clock as its output; a
        # clock gate's input does not
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            puts "Leaf $leaf_name: driven by no buffer; left"
            continue
        }
        set input_net [[$leaf findITerm A] getNet]
        set parent [net_driver $input_net]
        if {$parent eq ""} {
            puts "Leaf $leaf_name: its input net [$input_net getName] has no driving cell; left"
            continue
        }
        set buffer_name [free_port_buffer_name $block $clock]
        set buffer [odb::dbInst_create $block $master $buffer_name]
        [$buffer findITerm A] connect $input_net
        set output_net [odb::dbNet_create $block "${buffer_name}_net"]
        $output_net setSigType CLOCK
        [$buffer findITerm Y] connect $output_net
        foreach member $members {
            lassign $member iterm offset
            $iterm disconnect
            $iterm connect $output_net
        }

        # Beside the input net's driver; the legalizer moves it to a site
        lassign [$parent getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "Leaf %s: %d port registers up to %+.1f ps from the mean moved to %s beside %s" \
            $leaf_name [llength $members] [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]] \
            $buffer_name [$parent getName]]
        incr split
    }
    puts [format "Port registers of %s: %d leaves split, mean %s" $clock $split \
        [dict map {corner time} $means {format %.1f $time}]]
    return $split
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
