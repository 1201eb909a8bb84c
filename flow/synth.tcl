# ----------------------------------------------------------------------
# synth.tcl    Yosys synthesis of frac_slice at the slow corner
# ----------------------------------------------------------------------

yosys -import
source flow/settings.tcl

set out_dir  $build_dir/synth
set rtl      $::env(RTL_FILES)
file mkdir $out_dir

# ======================================================================
# Read
# ======================================================================

read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs {*}$macro_libs
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$rtl
setattr -unset init
hierarchy -check -top $design

# Units keep their own hierarchy until mapping, so cells can be counted by unit
set unit_modules {}
foreach unit $units {
    set module [string trim [tee -q -s result.string select -list-mod $design/n:$unit %M]]
    if {$module eq ""} {
        error "unit instance $unit not found in $design"
    }
    lappend unit_modules $module
}
setattr -mod -set keep_hierarchy 1 {*}$unit_modules

# Each synchronizer instance is its own module here, named after its path
set sync_paths {}
foreach module [tee -q -s result.string select -list-mod frac_sync2\$*] {
    lappend sync_paths [regsub "^frac_sync2\\\$$design\\." $module ""]
}
flatten
opt_clean -purge

# ======================================================================
# Generic synthesis
# ======================================================================

# Register arrays become flops word by word, at the RTL's own indices,
# before synthesis can merge their words into wide ones: a merged word is
# named after its first address (u_run.entry[0][100], bit 100 of sixteen
# merged words, in run F1), and the rtl check then pairs wrong registers
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# No adder map and no ABC here, so ABC maps arithmetic once, for delay
synth -top $design -noabc -run :fine
synth -top $design -noabc -run fine:check
chformal -remove
delete t:\$print

# ======================================================================
# Flops
# ======================================================================

# Clock gates come only from the RTL's wrappers, whose test enable opens
# them while the chains shift. Gates inferred here would have their test
# enable tied low, and their enables came from deep logic against a clock
# pin that the tree reaches 300 ps before the flops behind it.
# Flops keep the names of the registers they hold, for equivalence
splitnets
renames -wire t:*DFF*
opt -purge

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ======================================================================
# Logic mapping
# ======================================================================

setundef -zero
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$vt_first"
puts $handle "set_load 3.898"
close $handle
abc -script $flow_home/scripts/abc_area.script -D $clock_period_ps \
    -constr $constraint_file {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_$vt_first A Y

# ======================================================================
# Reports and netlist
# ======================================================================

foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
}
tee -q -o $out_dir/stat_by_unit.rpt stat {*}$liberty_args
tee -q -o $out_dir/stat_by_unit.json stat -json {*}$liberty_args

# Cells by unit, macros counted with their unit
package require json
set handle [open $out_dir/stat_by_unit.json r]
set modules [dict get [json::json2dict [read $handle]] modules]
close $handle
set report [open $out_dir/cells_by_unit.rpt w]
puts $report [format "%-10s %-14s %8s %12s" Unit Module Cells "Area (um2)"]
set total_cells 0
set total_area  0.0
foreach unit [concat $units [list $design]] module [concat $unit_modules [list $design]] {
    set entry [dict get $modules "\\$module"]
    set cells [dict get $entry num_cells]
    set area  [dict get $entry area]
    if {$unit eq $design} {
        set cells [expr {$cells - [llength $units]}]
        set area  [expr {$area - $total_area}]
        set unit  top
    }
    set total_cells [expr {$total_cells + $cells}]
    set total_area  [expr {$total_area + $area}]
    puts $report [format "%-10s %-14s %8d %12.1f" $unit [lindex [split $module \$] 0] $cells $area]
}
puts $report [format "%-10s %-14s %8d %12.1f" total "" $total_cells $total_area]
close $report

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hierarchy -top $design
check -assert -mapped
tee -q -o $out_dir/stat.rpt stat {*}$liberty_args
tee -q -o $out_dir/stat.json stat -json {*}$liberty_args

# Threshold-voltage mix, SLVT being held to 28% of the instances
set handle [open $out_dir/stat.json r]
set flat [dict get [json::json2dict [read $handle]] modules "\\$design" num_cells_by_type]
close $handle
set by_vt [dict create L 0 R 0 SL 0]
set cells 0
dict for {type count} $flat {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $type -> vt]} {
        dict incr by_vt $vt $count
        incr cells $count
    }
}
set report [open $out_dir/cells_by_unit.rpt a]
puts $report ""
dict for {vt count} $by_vt {
    puts $report [format "%-10s %-14s %8d %11.1f%%" ${vt}VT "" $count [expr {100.0 * $count / $cells}]]
}
close $report

# Synchronizer first stages stay out of scan
set handle [open $out_dir/nonscan.txt w]
foreach path $sync_paths {
    foreach cell [tee -q -s result.string select -list t:DFF* n:$path.stage1* %i] {
        puts $handle [regsub "^$design/" $cell ""]
    }
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
