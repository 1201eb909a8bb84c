# ----------------------------------------------------------------------
# cts.tcl    Clock tree, then setup and hold repair
# ----------------------------------------------------------------------

source flow/backend.tcl
set out_dir $build_dir/cts
file mkdir $out_dir

read_db $build_dir/place/4_place.odb
read_repair_cells
read_corner_libraries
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

source flow/clock_balance.tcl

# ======================================================================
# Tree
# ======================================================================

# Gates that drive SRAM clock pins take a size that drives the wire
strengthen_macro_gates ICGx4_ASAP7_75t_$vt_first
detailed_placement

# With two corners loaded, the builder names a dummy load cell that the
# database does not find (CTS-0118), so it balances without dummy loads
set_wire_rc -clock -layer $clock_layer
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buf -buf_list $clock_bufs \
    -sink_clustering_enable -sink_clustering_size $clock_cluster \
    -sink_clustering_max_diameter $clock_diameter -repair_clock_nets \
    -dont_use_dummy_load
step_done "clock tree"

# Port budgets now follow the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_clock_skew > $out_dir/skew_before_repair.rpt
report_worst_slack -max
report_worst_slack -min
step_done "legalization"
write_db $out_dir/5_1_tree.odb

# Port registers that the tree clocks more than 30 ps before their clock's
# mean arrival get delay buffers (the bar is 47 ps); the port budgets
# then follow the new mean
set port_skew_report $out_dir/port_skew.rpt
file delete $port_skew_report
foreach clock {core_clk cfg_clk} {
    report_port_skew $clock $port_skew_report
    balance_port_registers $clock 30 BUFx2_ASAP7_75t_$vt_first
}
detailed_placement
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach clock {core_clk cfg_clk} {
    report_port_skew $clock $port_skew_report
}
step_done "port registers"

# ======================================================================
# Repair
# ======================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
step_done "setup repair"
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
step_done "hold repair"
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
write_db $out_dir/5_cts.odb
step_done "legalization"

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
report_clock_skew > $out_dir/skew.rpt
foreach clock {core_clk cfg_clk} {
    report_port_skew $clock $port_skew_report
}
report_design_area
step_done "reports"
