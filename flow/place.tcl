# ----------------------------------------------------------------------
# place.tcl    Global placement, scan chains and placed timing
# ----------------------------------------------------------------------

source flow/settings.tcl
set out_dir $build_dir/place
file mkdir $out_dir

read_db $build_dir/floorplan/3_pdn.odb
read_timing_libraries
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_thread_count $threads

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M4-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.25
set_dont_use $dont_use

# Each step prints its run time, for the CI budget
set step_start [clock seconds]
proc step_done {name} {
    set now [clock seconds]
    puts [format "Step %-28s %5d s" $name [expr {$now - $::step_start}]]
    set ::step_start $now
}

# ======================================================================
# Ports
# ======================================================================

buffer_ports
step_done "port buffers"

# ======================================================================
# First placement, chains and pins
# ======================================================================

global_placement -skip_io -density $place_density -overflow 0.3
step_done "first placement"
source flow/scan_chains.tcl
place_block_pins
step_done "scan chains and pins"

# Once the chains are in, every endpoint must be constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_problems [sta::redirect_string_end]
if {$setup_problems ne ""} {
    puts $setup_problems
    error "place: the constraints leave endpoints unconstrained or clocks missing"
}

# ======================================================================
# Timing-driven placement
# ======================================================================

# One timing reweight, at 30% overflow, because each one runs a full
# repair_design and two took 20 minutes at 120,000 cells
global_placement -timing_driven -routability_driven -density $place_density \
    -timing_driven_net_reweight_overflow {30}
step_done "timing-driven placement"
estimate_parasitics -placement
write_db $out_dir/4_global.odb

# ======================================================================
# Repair and legalization
# ======================================================================

repair_design
step_done "repair"
write_db $out_dir/4_repaired.odb
report_worst_slack -max

# Setup repair on ideal clocks: the sizing that the tree stage would do
# anyway, done once here where the placement can still make room for it.
# Runs P1 to P5 had no repair here and missed by up to 115 ps before it.
repair_timing -setup -setup_margin 0 -repair_tns 100
step_done "setup repair"
detailed_placement
check_placement -verbose
global_connect
check_supplies
step_done "legalization"
estimate_parasitics -placement
write_db $out_dir/4_place.odb

# ======================================================================
# Reports
# ======================================================================

set timing_report $out_dir/timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -format full_clock_expanded >> $timing_report
report_checks -path_delay min -format full_clock_expanded >> $timing_report
foreach clock {core_clk cfg_clk} {
    report_checks -path_delay max -group_path_count 1 -path_group $clock -format end >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area
report_power > $out_dir/power.rpt

save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $out_dir/placement.png
step_done "reports"
