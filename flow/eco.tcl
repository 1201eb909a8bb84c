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

# The global-route stage's split buffers and nets carry the names that the
# split below would give its own, since both count from 0, and a second
# buffer of one name cannot be made (run F7). They take the stage's name
# first, before the masters, places and pins of the database are recorded
# by name below: recorded after it, a new split buffer took the record of
# the old one of its name, was locked through the legalization as an
# unchanged cell, and stayed off the site grid over its neighbours (run F7,
# fourth ECO session). The nets keep their parasitics, which were read by
# the old names.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkport_* $name]} {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_rename $inst [string map {clkport_ clkport_grt_} $name]
        if {$net ne "NULL" && [string match clkport_* [$net getName]]} {
            odb::dbNet_rename $net [string map {clkport_ clkport_grt_} [$net getName]]
        }
        puts "ECO renamed [$inst getName]"
    }
}
global_route -start_incremental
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
# Slow clock leaves are split at the global-route stage, where their new
# wires are routed with the rest.
source flow/clock_balance.tcl
source flow/eco_ports.tcl
set port_report $out_dir/port_offsets.rpt
file delete $port_report

# The new clock nets of this split have no wire until the route below, and
# the repair times them on none (EST-0027). The global-route stage splits
# from 30 ps, so this split only takes registers that routing made later.
foreach clock {core_clk cfg_clk} {
    report_port_offsets $clock $port_report
    split_late_port_leaves $clock 35 BUFx8_ASAP7_75t_$vt_first
}
foreach clock {core_clk cfg_clk} {
    report_port_offsets $clock $port_report
}
step_done "port registers"

# Setup is repaired first by threshold-voltage swaps alone. A swapped cell
# keeps the layout of its pins and obstructions (see same_layout), so its
# wires stay valid. Only if that leaves a violation do the moves that
# change a cell's size or add buffers follow.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap
if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
}
report_slack setup

# Hold is repaired to 8 ps at the routed ECO: sign-off asks for 6 ps at FF,
# so that hold in the chip's flat timing, seen 4 to 6 ps worse than in the
# block alone, still holds (specification section 15.9). The 2 ps above it
# cover the routes of the buffers added here. On run F6's routed layout
# 187 endpoints were below 8 ps and 1,326 below 12 ps; a wider margin at
# the global-route stage would not have lifted them, since routing moved
# the hold of single endpoints by up to 20 ps.
set eco_hold_margin 8
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
report_slack hold

# A hold buffer can land on a path that is also near its setup limit, where
# a register's output feeds logic and the next scan input alike. Setup is
# therefore repaired once more, again threshold-voltage swaps first, and
# hold after it. In run F7 the hold repair after the port-leaf split left
# setup at -12.7 ps.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap
if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
}
repair_timing -hold -hold_margin $eco_hold_margin
report_slack repaired

source flow/eco_layout.tcl
set db [ord::get_db]

# Only new cells, moved cells and cells of a new layout may move. The
# others are locked around the legalization and released after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} {
        continue
    }
    if {[same_layout $db [dict get $masters $name] [[$inst getMaster] getName]] &&
        [dict get $places $name] eq [$inst getLocation]} {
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
# A cell left off the site grid or over another stops the stage here,
# not after the route
check_placement -verbose
# The wires of each net whose pins changed, or whose cells changed layout
# or moved, are removed; the router routes them again. The resizer may
# already have removed them, so the count is of nets without wires.
set touched 0
foreach net [signal_nets $block] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![dict exists $masters $inst_name] ||
                ![same_layout $db [dict get $masters $inst_name] [[$inst getMaster] getName]] ||
                [dict get $places $inst_name] ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr touched
    }
}
puts "ECO nets to route: $touched"
global_route -end_incremental
step_done "repair"
write_db $out_dir/6_eco_placed.odb
