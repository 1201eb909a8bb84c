# ----------------------------------------------------------------------
# eco_route.tcl    Routing and reports of the routed ECO
# ----------------------------------------------------------------------

# A session of its own: the router needs nearly all the memory of the
# machine, and the timing data of the repair session would add to it
source flow/backend.tcl
set out_dir $build_dir/eco

read_db $out_dir/6_eco_placed.odb
read_repair_cells
set_thread_count $threads
set block [ord::get_db_block]

set step_start [clock seconds]
proc step_done {name} {
    set now [clock seconds]
    puts [format "Step %-28s %5d s" $name [expr {$now - $::step_start}]]
    set ::step_start $now
}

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

# ======================================================================
# Detailed route
# ======================================================================

# Nets whose kept wires end on one of their pins at a gcell line lose their
# wires, so that no worker of the router takes in such a pin without its
# access points (DRT-1231; see flow/eco_pin_ends.py, which lists them)
set pin_ends_report $out_dir/pin_ends.rpt
set handle [open $pin_ends_report r]
set pin_ends_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
if {![string match "# nets with wires *" [lindex $pin_ends_lines end]]} {
    error "eco_route: $pin_ends_report has no closing line"
}
set pin_end_nets {}
foreach line [lrange $pin_ends_lines 0 end-1] {
    set name [lindex [split $line " "] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name of $pin_ends_report"
    }
    dict set pin_end_nets $name $net
}
foreach net [dict values $pin_end_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO nets rerouted for wire ends on pins at gcell lines: [dict size $pin_end_nets]"

# Every net that lost its wires must have guides from the incremental
# global route, or the router would leave it open
set unguided 0
set unrouted 0
foreach net [signal_nets $block] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
        if {[llength [$net getGuides]] == 0} {
            incr unguided
            puts "ECO net without guides: [$net getName]"
        }
    }
}
if {$unguided} {
    error "eco_route: $unguided nets have neither wires nor guides"
}
puts "ECO nets without wires: $unrouted"

# The incremental route can stop on a pin without an access point
# (DRT-1231) on a net that the repair had not touched, beside new cells
# (runs F1, F5, F6 and F7). The nets removed above are meant to prevent
# it. Should the router still stop, the nets of the pins that it names in
# this session's log lose their wires and the route runs again. If it stops
# once more, every signal wire is removed and routed again along the kept
# guides, which is what run F2 did from the start.
proc unreachable_pin_nets {log block} {
    set handle [open $log r]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco_route: no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    return [dict values $nets]
}

# When the repair only swapped threshold-voltage flavours, every wire is
# still in place and the router is not started
set route_log [file join $build_dir logs eco_route.log]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M4-$signal_layer_top
if {$unrouted == 0} {
    puts "ECO detailed route not run: every signal net keeps its wires"
} elseif {[catch {detailed_route -output_drc $out_dir/drc.rpt -verbose 1} message]} {
    puts "ECO incremental route stopped: $message"
    step_done "incremental route, stopped"
    set nets [unreachable_pin_nets $route_log $block]
    foreach net $nets {
        puts "ECO net rerouted for a pin without access: [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {![llength $nets] || [catch {detailed_route -output_drc $out_dir/drc.rpt -verbose 1} message]} {
        puts "ECO second incremental route stopped: $message"
        step_done "second incremental route, stopped"
        foreach net [signal_nets $block] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    }
}
step_done "detailed route"

check_placement -verbose
global_connect
check_supplies
check_antennas -report_file $out_dir/antenna.rpt
write_db $out_dir/6_eco.odb

# ======================================================================
# Reports
# ======================================================================

# The repair session timed the rerouted nets on their old parasitics,
# and its new cells on estimates. Here every net is extracted afresh,
# after write_db, since extraction drops the router's patches.
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_eco.spef
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts [format "ECO %-8s setup %8.2f ps  hold %8.2f ps  tns %10.2f ps" after $setup $hold $tns]

set timing_report $out_dir/timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -format full_clock_expanded >> $timing_report
report_checks -path_delay min -format full_clock_expanded -scenes fast >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

source flow/clock_balance.tcl
source flow/eco_ports.tcl
set port_report $out_dir/port_offsets.rpt
foreach clock {core_clk cfg_clk} {
    report_port_offsets $clock $port_report
}
report_design_area
step_done "reports"
