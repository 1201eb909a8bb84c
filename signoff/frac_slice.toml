# ----------------------------------------------------------------------
# frac_slice.toml    Sign-off configuration of frac_slice
# ----------------------------------------------------------------------

include  = "signoff/frac_slice.limits.toml"
design   = "design.json"

# About 150,000 cells flat, so every tool gets four times its time-out
patience = 4

[files]
synth = "build/frac_slice/synth/frac_slice.v"
odb   = "build/frac_slice/final/frac_slice.odb"
gds   = "build/frac_slice/final/frac_slice.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/frac_slice.sdc"]
vars = { FRAC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/frac_slice.sdc"]
vars = { FRAC_MODE = "shift" }

# ======================================================================
# Macros
# ======================================================================

# The shipped models have the wrong ports or OR the written data in
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ======================================================================
# Coverage
# ======================================================================

[[coverage.exclude]]
module = "frac_counters"
text   = ["overflow_sum[16] ? 16'hFFFF"]
reason = "ERR_OVERFLOW saturates only after 65,536 overflowed pixels, over 500,000 core cycles, which the bench's run budget and the gate-level runs cannot afford"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after the floorplan and after global placement"

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_commit.commit_xfer_req", "u_ctrl.u_commit.commit_xfer_ack",
          "u_ctrl.u_counters.status_xfer_req", "u_ctrl.u_counters.status_xfer_ack"]
reason = "level request and acknowledge of the commit and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_commit.commit_xfer_band", "u_ctrl.u_commit.commit_xfer_field",
          "u_ctrl.u_commit.commit_xfer_lanes",
          "u_ctrl.u_counters.status_xfer_band", "u_ctrl.u_counters.status_xfer_field",
          "u_ctrl.u_counters.status_xfer_lanes", "u_ctrl.u_counters.status_xfer_edges",
          "u_ctrl.u_counters.status_xfer_verts", "u_ctrl.u_counters.status_xfer_frame",
          "u_ctrl.u_counters.status_xfer_overflow", "u_ctrl.u_counters.status_xfer_tiles"]
reason = "held still from the request until the acknowledge, and taken under the synchronized request or acknowledge"

# ======================================================================
# Port budgets beyond the locked ones
# ======================================================================

# Scan ports get half the period of their chain's clock outside the block
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.47]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.47]
load_ff   = 5.0

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 5.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
load_ff   = 5.0

# The functional ports keep their budgets while the chains shift
[[timing.port]]
name      = "s_axis_vtx_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "m_axis_pix_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Resets are bounded by set_max_delay alone
[[timing.port]]
name   = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# ======================================================================
# Faults
# ======================================================================

[[fault]]
name    = "rotated_macro"
build   = "openroad -no_init -no_splash -exit tests/faults/rotate_macro.tcl"
command = "openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says    = "FLOORPLAN CHECK FAILED"
needs   = ["build/frac_slice/place/4_place.odb", "build/frac_slice/floorplan/1_floorplan.odb"]

# Own checks, each planted in a copy and run by its make target. The
# database ones read the placed database until the flow writes the final
# and routed ones; then FINAL_DB, ROUTED_DB and SCAN_NETLIST take their
# defaults in flow/checks.mk, and FAULT_DB names the same file.

[[fault]]
name    = "skipped_scan_flop"
build   = "openroad -no_init -no_splash -exit tests/faults/skip_scan_flop.tcl"
command = "make placed-netlist check-scan SCAN_NETLIST=build/frac_slice/checks/4_place.v"
says    = "SCAN CHECK FAILED"
needs   = ["build/frac_slice/place/4_place.odb", "build/frac_slice/place/scan_chains.rpt"]

[[fault]]
name    = "unreset_tlast"
patch   = "tests/faults/unreset_tlast.patch"
command = "make check-reset-x RESET_NETLIST="
says    = "RESET X CHECK FAILED (RTL)"

[[fault]]
name    = "slvt_swap"
build   = "openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make check-vt FINAL_DB=build/frac_slice/place/4_place.odb"
says    = "VT CHECK FAILED"
needs   = ["build/frac_slice/place/4_place.odb"]

[[fault]]
name    = "stretched_die"
build   = "openroad -no_init -no_splash -exit tests/faults/stretch_die.tcl"
command = "make check-outline FINAL_DB=build/frac_slice/place/4_place.odb"
says    = "OUTLINE CHECK FAILED"
needs   = ["build/frac_slice/place/4_place.odb", "build/frac_slice/floorplan/1_floorplan.odb"]

# The starting utilization passes the outline check off plan only while
# the pending list names it
[[fault]]
name    = "unlisted_utilization"
build   = "sed -i '/^starting_utilization /d' signoff/pending"
command = "make check-outline FINAL_DB=build/frac_slice/place/4_place.odb"
says    = "OUTLINE CHECK FAILED"
needs   = ["build/frac_slice/place/4_place.odb", "build/frac_slice/floorplan/1_floorplan.odb"]

[[fault]]
name    = "wire_on_reserved_m7"
build   = "openroad -no_init -no_splash -exit tests/faults/m7_reserved_wire.tcl"
command = "make check-m7 ROUTED_DB=build/frac_slice/place/4_place.odb"
says    = "M7 TRACK CHECK FAILED"
needs   = ["build/frac_slice/place/4_place.odb"]

[[fault]]
name    = "obstructed_reserved_track"
build   = "openroad -no_init -no_splash -exit tests/faults/obstruct_reserved_track.tcl"
command = "make check-abstract"
says    = "ABSTRACT CHECK FAILED"
needs   = ["build/frac_slice/views/frac_slice.lef", "build/frac_slice/final/frac_slice.odb"]
