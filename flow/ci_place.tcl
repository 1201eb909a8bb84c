# ----------------------------------------------------------------------
# ci_place.tcl    Quick legal placement for the CI checks
# ----------------------------------------------------------------------

source flow/settings.tcl
read_db $build_dir/floorplan/3_pdn.odb

# All that this script writes goes under the CI folder, the chain report
# of scan_chains.tcl included, so the full flow's placement stays as it is
set build_dir $build_dir/ci
set out_dir   $build_dir/place
file mkdir $out_dir

read_timing_libraries
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_thread_count $threads

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M4-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.25
set_dont_use $dont_use

# ======================================================================
# Placement, chains and pins
# ======================================================================

buffer_ports
global_placement -skip_io -density $place_density -overflow 0.3
source flow/scan_chains.tcl
place_block_pins

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_problems [sta::redirect_string_end]
if {$setup_problems ne ""} {
    puts $setup_problems
    error "ci_place: the constraints leave endpoints unconstrained or clocks missing"
}

# ======================================================================
# Legalization
# ======================================================================

detailed_placement
check_placement -verbose
global_connect
check_supplies
write_db $out_dir/4_place.odb
