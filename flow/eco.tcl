# ----------------------------------------------------------------------
# eco.tcl    Timing repair on the routed database
# ----------------------------------------------------------------------

source flow/backend.tcl
set out_dir $build_dir/eco
file mkdir $out_dir

read_db $build_dir/route/6_route.odb
read_repair_cells
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M4-$signal_layer_top

set step_start [clock seconds]
proc step_done {name} {
    set now [clock seconds]
    puts [format "Step %-28s %5d s" $name [expr {$now - $::step_start}]]
    set ::step_start $now
}

# The STA commands answer in seconds
proc report_slack {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    puts [format "ECO %-8s setup %8.2f ps  hold %8.2f ps  tns %10.2f ps" $label $setup $hold $tns]
}

# ======================================================================
# Repair
# ======================================================================

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route/6_route.spef
}
report_slack before

global_route -start_incremental
set block [ord::get_db_block]
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# The pins of each signal net, so that the nets whose pins change are known
proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend nets $net
    }
    return $nets
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before {}
foreach net [signal_nets $block] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Port registers clocked late against their clock's mean get a leaf
# buffer of their own. The sign-off bar is 5% of the period (47 ps).
source flow/clock_balance.tcl
source flow/eco_ports.tcl
set port_report $out_dir/port_offsets.rpt
file delete $port_report
foreach clock {core_clk cfg_clk} {
    report_port_offsets $clock $port_report
    split_late_port_leaves $clock 35 BUFx8_ASAP7_75t_$vt_first
}
foreach clock {core_clk cfg_clk} {
    report_port_offsets $clock $port_report
}
step_done "port registers"

# Hold is repaired with more margin than at the earlier stages, because
# the hold buffers are routed last and are not repaired again. An 18 ps
# margin took 9,193 buffers in run F5 and its route failed, so 12 ps stays.
set eco_hold_margin 12
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations

# Only new and resized cells may move. The others are locked around the
# legalization and released after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} {
        continue
    }
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
# The wires of each net whose pins changed, or whose cells changed or
# moved, are removed; the router routes them again
set touched 0
foreach net [signal_nets $block] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {[dict get $masters $inst_name] ne [[$inst getMaster] getName] ||
                [dict get $places $inst_name] ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "ECO nets rerouted: $touched"
global_route -end_incremental
step_done "repair"
write_db $out_dir/6_eco_placed.odb
