# ----------------------------------------------------------------------
# grt.tcl    Global route, then repair on routed parasitics
# ----------------------------------------------------------------------

source flow/backend.tcl
set out_dir $build_dir/grt
file mkdir $out_dir

read_db $build_dir/cts/5_cts.odb
read_repair_cells
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use

set step_start [clock seconds]
proc step_done {name} {
    set now [clock seconds]
    puts [format "Step %-28s %5d s" $name [expr {$now - $::step_start}]]
    set ::step_start $now
}

# ======================================================================
# Global route
# ======================================================================

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M4-$signal_layer_top
foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $out_dir/congestion.rpt
step_done "global route"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $out_dir/5_1_route.odb

# ======================================================================
# Repair
# ======================================================================

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_design.rpt
step_done "design repair"

# Leaves with long wires are split here, on global-route parasitics, so
# that their new clock wires are routed with the rest and the routed ECO
# times them on its extraction (see eco_slew.tcl).
estimate_parasitics -global_routing
source flow/clock_balance.tcl
source flow/eco_ports.tcl
source flow/eco_slew.tcl

# The clock slew limit is 60 ps at TT, and the slew at TT ran at 0.82 to
# 0.86 of the slew at SS over run F7's 25 slowest leaves. At the highest
# ratio the limit is 69.8 ps at SS. A leaf is split from 60 ps at SS, at
# most 51.6 ps at TT, which leaves 8 ps below the limit for what the
# detailed route adds to the global routes.
set leaf_slew_limit 60
set split_nets {}
global_route -start_incremental
foreach clock {core_clk cfg_clk} {
    dict set split_nets $clock [split_slow_leaves $clock $leaf_slew_limit]
}
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_leaves.rpt
estimate_parasitics -global_routing
dict for {clock nets} $split_nets {
    report_leaf_slews $clock $nets
}
step_done "slow clock leaves"

# Port registers clocked late against their clock's mean get a buffer of
# their own beside their leaf's driver (eco_ports.tcl), timed on
# global-route parasitics, so that the new clock wires are routed with the
# rest and the routed ECO times them on extracted parasitics. The new
# buffers load the branch nets that they hang on, which makes the other
# leaves there a few ps later, so a second pass takes port registers that
# the first pass made late. The routed ECO repeats the split at 35 ps for
# any that routing leaves late; a split there is timed on estimates, which
# cost 9.5 ps of hold at FF in run F4, so this stage splits from 30 ps.
set port_report $out_dir/port_offsets.rpt
file delete $port_report
foreach clock {core_clk cfg_clk} {
    report_port_offsets $clock $port_report
}
foreach pass {1 2} {
    global_route -start_incremental
    set split 0
    foreach clock {core_clk cfg_clk} {
        incr split [split_late_port_leaves $clock 30 BUFx8_ASAP7_75t_$vt_first]
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/congestion_ports_$pass.rpt
    estimate_parasitics -global_routing
    foreach clock {core_clk cfg_clk} {
        report_port_offsets $clock $port_report
    }
    puts "Port split pass $pass: $split leaves split"
    if {!$split} {
        break
    }
}
step_done "port registers"

# The splits edit the netlist outside the resizer. The parasitic estimator
# keeps a record of the nets so changed, and the repair below then stops
# on EST-0104 (inconsistent parasitics state; run F7, the first run to
# split a leaf here). An estimate from placement clears that record, as a
# trial on F7's clock-tree database showed, and the estimate from the
# global routes is then made again.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_timing.rpt
step_done "timing repair"

check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
write_db $out_dir/5_grt.odb

# ======================================================================
# Reports
# ======================================================================

set timing_report $out_dir/timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -format full_clock_expanded >> $timing_report
report_checks -path_delay min -format full_clock_expanded -scenes fast >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area
step_done "reports"
