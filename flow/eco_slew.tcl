# ----------------------------------------------------------------------
# eco_slew.tcl    Clock leaves split where their routed slew is high
# ----------------------------------------------------------------------

# Sourced by grt.tcl after eco_ports.tcl, whose net_driver it uses, once
# global routing gives the clock wires. In run F7 the clock slew at TT
# passed the 60 ps bar at 9 register clock pins, all below two BUFx8
# leaves: one whose 12 sinks spread over 141 um of the clipper's stage-4
# clock, and one of 24 sinks in the north-west of the core. Their slew
# came from the wires: the fastest flavour of the same buffer still gave
# 71.8 ps. At the slow corner the two read 86.7 and 75.0 ps, and the clock
# slew at TT ran between 0.82 and 0.86 of the slow one over the 25 slowest
# leaves.
#
# A leaf whose slowest sink passes `limit` ps at the slow corner is split
# in two: its sinks fall into two groups by place (two-means, started from
# the two sinks farthest apart along the longer side of their box), the
# leaf moves to the middle of the group that lies nearer to it, and a
# buffer of its own master, on the same input net, drives the other group
# from that group's middle. Both move, so both groups get short wires.
# The routed ECO made this split until run F8, where its new nets were
# timed on no wire and one split leaf clocked its registers 59 ps later at
# FF once routed.

# Sinks {iterm x y} of a net, every input but the driver's
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "eco_slew: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
        }
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

proc centre {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc distance {x y point} {
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

# Two groups of sinks by place, each at least one sink
proc two_groups {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set order [lsort -real -index $axis $sinks]
    set seeds [list [lrange [lindex $order 0] 1 2] [lrange [lindex $order end] 1 2]]
    for {set pass 0} {$pass < 20} {incr pass} {
        set groups {{} {}}
        foreach sink $sinks {
            lassign $sink iterm x y
            set side [expr {[distance $x $y [lindex $seeds 0]] <= [distance $x $y [lindex $seeds 1]] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $sink]]
        }
        if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
            error "eco_slew: a group fell empty"
        }
        set moved [list [centre [lindex $groups 0]] [centre [lindex $groups 1]]]
        if {$moved eq $seeds} {
            break
        }
        set seeds $moved
    }
    return [list $groups $seeds]
}

# Slowest register clock pin of each leaf net of a clock, in ps at the
# slowest corner
proc leaf_slews {clock} {
    set slowest {}
    dict for {name pin} [register_clock_pins $clock] {
        set slew [time_ps [get_property $pin slew_max]]
        if {![string is double -strict $slew]} {
            error "eco_slew: no slew at [get_full_name $pin]"
        }
        set net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getNet]
        set net_name [$net getName]
        if {![dict exists $slowest $net_name] || [dict get $slowest $net_name] < $slew} {
            dict set slowest $net_name $slew
        }
    }
    return $slowest
}

# Returns the names of the two nets of each split leaf
proc split_slow_leaves {clock limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set split 0
    set split_nets {}
    set slowest_left 0.0
    dict for {net_name slew} [leaf_slews $clock] {
        if {$slew <= $limit} {
            set slowest_left [expr {max($slowest_left, $slew)}]
            continue
        }
        set net  [$block findNet $net_name]
        set leaf [net_driver $net]
        set sinks [leaf_sinks $net]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || [llength $sinks] < 2} {
            puts [format "Leaf %s: %.1f ps, driven by no buffer or one sink; left" $net_name $slew]
            continue
        }
        lassign [two_groups $sinks] groups places
        lassign [$leaf getLocation] x y
        set keep [expr {[distance $x $y [lindex $places 0]] <= [distance $x $y [lindex $places 1]] ? 0 : 1}]
        set other [expr {1 - $keep}]

        set buffer_name [format "clkslew_%s_%d" $clock $split]
        set buffer [odb::dbInst_create $block [$leaf getMaster] $buffer_name]
        if {$buffer eq "NULL"} {
            error "eco_slew: instance $buffer_name exists already"
        }
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        set output_net [odb::dbNet_create $block "${buffer_name}_net"]
        $output_net setSigType CLOCK
        [$buffer findITerm Y] connect $output_net
        foreach sink [lindex $groups $other] {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $output_net
        }

        # The cell's origin goes half its size before the middle of its group
        foreach inst [list $leaf $buffer] side [list $keep $other] {
            lassign [lindex $places $side] px py
            set master [$inst getMaster]
            $inst setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
        }
        puts [format "Leaf %s: %.1f ps at the slow corner; %d sinks stay on %s at (%.1f, %.1f), %d move to %s at (%.1f, %.1f)" \
            $net_name $slew [llength [lindex $groups $keep]] [$leaf getName] \
            {*}[lmap v [lindex $places $keep] {expr {double($v) / $dbu}}] \
            [llength [lindex $groups $other]] $buffer_name \
            {*}[lmap v [lindex $places $other] {expr {double($v) / $dbu}}]]
        lappend split_nets $net_name [$output_net getName]
        incr split
    }
    puts [format "Clock leaves of %s over %.0f ps at the slow corner: %d split, slowest left %.1f ps" \
        $clock $limit $split $slowest_left]
    return $split_nets
}

# Slowest sink and sink count of each named leaf net, once it is routed
proc report_leaf_slews {clock net_names} {
    set slews [leaf_slews $clock]
    foreach net_name $net_names {
        if {![dict exists $slews $net_name]} {
            puts "Leaf $net_name: clocks no register"
            continue
        }
        set net [[ord::get_db_block] findNet $net_name]
        puts [format "Leaf %s: %.1f ps at the slow corner, %d sinks" $net_name \
            [dict get $slews $net_name] [llength [leaf_sinks $net]]]
    }
}
