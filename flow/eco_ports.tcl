# ----------------------------------------------------------------------
# eco_ports.tcl    Late port registers on the routed database
# ----------------------------------------------------------------------

# Sourced by eco.tcl after clock_balance.tcl, whose procedures it uses.

# Quickens each port register that the tree clocks more than `allowed` ps
# after its clock's mean arrival, by the next size of its leaf buffer.
# Used on the routed database, where the arrivals are extracted; the
# other registers on that leaf move the same way, and the repair that
# follows takes their paths in.
proc quicken_late_port_registers {clock allowed sizes} {
    lassign [port_registers $clock] registers ports
    set mean [mean_arrival_ps $registers]
    set resized {}
    dict for {name pin} $ports {
        set arrival [clock_arrival_ps $pin]
        if {$arrival <= $mean + $allowed} {
            continue
        }
        set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
        set leaf ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set leaf [$other getInst]
            }
        }
        if {$leaf eq "" || [dict exists $resized [$leaf getName]]} {
            continue
        }
        set old [[$leaf getMaster] getName]
        set place [lsearch -exact $sizes $old]
        if {$place < 0 || $place == [llength $sizes] - 1} {
            puts [format "Port register %s: %.1f ps, mean %.1f ps, late; leaf %s (%s) has no larger size" \
                $name $arrival $mean [$leaf getName] $old]
            continue
        }
        set new [lindex $sizes [expr {$place + 1}]]
        replace_cell [$leaf getName] $new
        dict set resized [$leaf getName] $new
        puts [format "Port register %s: %.1f ps, mean %.1f ps, late; leaf %s %s -> %s" \
            $name $arrival $mean [$leaf getName] $old $new]
    }
    puts [format "Port registers of %s: %d leaf buffers resized, mean arrival %.1f ps" \
        $clock [dict size $resized] $mean]
}
