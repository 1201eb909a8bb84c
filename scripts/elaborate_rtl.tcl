# ----------------------------------------------------------------------
# elaborate_rtl.tcl    The RTL as plain four-state Verilog, for Icarus
# ----------------------------------------------------------------------
#
# Icarus cannot elaborate some port expressions of the RTL (array words
# indexed by a signal), so the reset check simulates the RTL after the
# Yosys front end: processes turned into registers and multiplexers,
# nothing optimized or mapped. The SRAM and clock-gate models stay
# outside as black boxes, and the bench reads them itself.
#
# Environment: RTL_FILES (the RTL sources), RTL_ELAB (the output file),
# TB_MODELS (the models to keep as black boxes).

yosys -import

foreach name {RTL_FILES RTL_ELAB TB_MODELS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "elaborate_rtl.tcl: $name is not set"
    }
}

read_verilog -sv -lib {*}$::env(TB_MODELS)
read_slang --ignore-assertions --top frac_slice {*}$::env(RTL_FILES)
hierarchy -check -top frac_slice
yosys proc
bwmuxmap
opt_clean
write_verilog -noattr $::env(RTL_ELAB)
