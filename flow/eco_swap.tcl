# ----------------------------------------------------------------------
# eco_swap.tcl    Threshold-voltage swaps on the routed ECO
# ----------------------------------------------------------------------

# The routed ECO times its new cells on estimates, and its route moves the
# hold and setup of single endpoints by a few ps (run F7: setup -0.80 ps
# and hold +0.91 ps at FF after its route, where its repair had left
# +1.69 and 8.00 ps). This stage mends what the route moved without
# touching a wire: it only swaps cells between threshold-voltage flavours
# of one layout, read on the routed ECO's own extraction.
source flow/backend.tcl
set out_dir $build_dir/swap
file mkdir $out_dir

read_db $build_dir/eco/6_eco.odb
source flow/clock_balance.tcl
read_repair_cells
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_thread_count $threads
set_dont_use $dont_use
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco/6_eco.spef
}

# The STA commands answer in seconds, the path properties in the SDC's ps
proc report_slack {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    puts [format "SWAP %-8s setup %8.2f ps  hold %8.2f ps  tns %10.2f ps" $label $setup $hold $tns]
}
report_slack before

set block [ord::get_db_block]
set db    [ord::get_db]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ======================================================================
# Setup
# ======================================================================

# The resizer's own threshold-voltage move stops this session (a crash in
# the global router's callback of swapMaster, as the database was read
# without a global route), so the swaps are made here with replace_cell.
# On the worst setup path, each cell of the data path is tried one flavour
# faster (RVT to LVT, LVT to SLVT), and kept where it raises the path's
# slack, until the path meets the margin or no cell is left to try.
set setup_goal [expr {$setup_margin + 1.0}]
proc faster_flavour {master} {
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
        return ${stem}L
    }
    if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
        return ${stem}$::repair_vt
    }
    return ""
}
proc path_cells {path} {
    set cells {}
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set name [get_full_name $cell]
        if {$name ni $names} {
            lappend names $name
            lappend cells $cell
        }
    }
    return $cells
}
set setup_swaps 0
for {set round 0} {$round < 20 && [sta::worst_slack_cmd max] * 1e12 < $setup_goal} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    set endpoint [get_property $path endpoint]
    set slack [get_property $path slack]
    set cells [path_cells $path]
    set improved 0
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] && $cell ne [lindex $cells 0]} {
            continue
        }
        set faster [faster_flavour $master]
        if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL" ||
            [llength [get_lib_cells -quiet */$faster]] == 0} {
            continue
        }
        replace_cell $cell $faster
        set new_slack [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
        if {$new_slack > $slack} {
            puts [format "SWAP setup %s %s -> %s, %s %.2f -> %.2f ps" [$inst getName] $master $faster \
                [get_full_name $endpoint] $slack $new_slack]
            set slack $new_slack
            incr setup_swaps
            set improved 1
            if {$slack >= $setup_goal} {
                break
            }
        } else {
            replace_cell $cell $master
        }
    }
    if {!$improved} {
        break
    }
}
puts "SWAP setup: $setup_swaps cells made faster"
report_slack setup

# ======================================================================
# Hold
# ======================================================================

# Each endpoint below the ECO's hold margin at FF has its launching
# register swapped to the slowest flavour (RVT), whose clock-to-output is
# longer, where the worst setup path through the register's output keeps
# at least 3 ps; otherwise the swap is undone. In a timing trial on F7's
# routed ECO this lifted hold at FF from 0.91 to 4.82 ps with 44 swaps and
# left setup unchanged.
set hold_margin   8.0
set setup_keep    3.0
set slow_flavour  R
set candidates {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set cell [get_cells -of_objects [get_property $path startpoint]]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
        dict set candidates [$inst getName] $cell
    }
}
set kept 0
set swapped 0
dict for {name cell} $candidates {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
        continue
    }
    if {[llength [get_lib_cells -quiet */${stem}$slow_flavour]] == 0} {
        continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    replace_cell $cell ${stem}$slow_flavour
    set after [get_property [lindex [find_timing_paths -path_delay max -through $output] 0] slack]
    if {$after < $setup_keep} {
        replace_cell $cell $master
        incr kept
    } else {
        incr swapped
    }
}
puts "SWAP hold: [dict size $candidates] launching registers below $hold_margin ps, $swapped swapped, $kept kept for setup"
report_slack hold

# Where hold is still below the margin, the clock buffers that clock the
# worst endpoint are tried one flavour faster, from its leaf up the tree
# to the first cell that is no buffer (a clock gate or the port): the
# registers below the buffer are then clocked earlier, which lifts the
# hold of the paths they capture. It lowers the hold of the paths they
# launch and the setup of the paths they capture, so a swap stays only
# where the design's worst hold rises and its worst setup stays at or
# above the lower of its value before and the setup goal; otherwise the
# next buffer up is tried. A buffer is tried only if each port register
# below it is clocked after its clock's mean at the slow corner, since the
# port skew is their distance from the mean and an earlier clock then
# brings them nearer to it. In run F8 the leaf split of eco_slew.tcl,
# timed on no wire before its route, left the four registers of one new
# leaf 59 ps later at FF than before the split, and sign-off read hold
# 1.21 ps at FF after the launch swaps above; leaves alone lifted it to
# 5.29 ps. On F8's route (run F9) the buffers above the leaves lifted it
# to 7.91 ps with ten swaps, setup unchanged at 2.67 ps.
proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        return ""
    }
    return [get_cells -of_objects $driver]
}
proc is_clock_buffer {cell} {
    return [string match BUF* [get_property $cell ref_name]]
}
# The clock buffers above a register's clock pin, leaf first, up to four
proc clock_buffers_above {pin} {
    set buffers {}
    set cell [clock_driver $pin]
    while {$cell ne "" && [is_clock_buffer $cell] && [llength $buffers] < 4} {
        lappend buffers $cell
        set cell [clock_driver [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $buffers
}
# The names of the clock buffers above each port register clocked at or
# before its clock's mean; none of them is made faster
set early_port_buffers {}
foreach clock {core_clk cfg_clk} {
    lassign [port_registers $clock] registers ports
    set mean [mean_arrival_ps $registers]
    dict for {name pin} $ports {
        if {[clock_arrival_ps $pin] <= $mean} {
            foreach buffer [clock_buffers_above $pin] {
                dict set early_port_buffers [get_full_name $buffer] 1
            }
        }
    }
}
set leaf_swaps 0
for {set round 0} {$round < 20} {incr round} {
    set hold_before  [expr {[sta::worst_slack_cmd min] * 1e12}]
    set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$hold_before >= $hold_margin} {
        break
    }
    set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
    set endpoint [get_property $path endpoint]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "name == CLK"]
    set kept_one 0
    foreach buffer [clock_buffers_above $clock_pin] {
        set inst   [sta::sta_to_db_inst $buffer]
        set master [[$inst getMaster] getName]
        set faster [faster_flavour $master]
        if {[dict exists $early_port_buffers [get_full_name $buffer]] || $faster eq "" ||
            [$db findMaster $faster] eq "NULL" || [llength [get_lib_cells -quiet */$faster]] == 0} {
            continue
        }
        replace_cell $buffer $faster
        set hold_after  [expr {[sta::worst_slack_cmd min] * 1e12}]
        set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
        if {$hold_after > $hold_before && $setup_after >= min($setup_before, $setup_goal)} {
            puts [format "SWAP leaf %s %s -> %s for %s: hold %.2f -> %.2f ps, setup %.2f -> %.2f ps" \
                [$inst getName] $master $faster [get_full_name $endpoint] $hold_before $hold_after $setup_before $setup_after]
            incr leaf_swaps
            set kept_one 1
            break
        }
        replace_cell $buffer $master
        puts [format "SWAP leaf %s kept: hold %.2f -> %.2f ps, setup %.2f -> %.2f ps" \
            [$inst getName] $hold_before $hold_after $setup_before $setup_after]
    }
    if {!$kept_one} {
        break
    }
}
puts "SWAP hold: $leaf_swaps clock buffers made faster"
report_slack leaves

# ======================================================================
# Check and write
# ======================================================================

# The kit's threshold-voltage flavours of one cell differ only in their
# implant layers. Every changed cell must keep the sizes and the boxes of
# its pins and obstructions on the routing and cut layers, so that its
# wires stay valid; the stage fails otherwise.
source flow/eco_layout.tcl
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "eco_swap: new instance $name"
    }
    set before [dict get $masters $name]
    set after  [[$inst getMaster] getName]
    if {$before eq $after} {
        continue
    }
    if {[master_shapes [$db findMaster $before]] ne [master_shapes [$inst getMaster]]} {
        error "eco_swap: $name changed layout from $before to $after"
    }
    incr changed
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "eco_swap: instances were removed"
}
puts "SWAP cells swapped between flavours of one layout: $changed"
write_db $out_dir/6_swap.odb

set timing_report $out_dir/timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -format full_clock_expanded >> $timing_report
report_checks -path_delay min -format full_clock_expanded -scenes fast >> $timing_report
report_slack after
