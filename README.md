# Manning-FRAC slice (`frac_slice`)

`frac_slice` is the polygon fracturing and stripe-clipping rasterizer slice of a
multi-beam mask writer's datapath ASIC. The datapath chip carries 32 of them, one per
band of the writing stripe. For each raster tile of 64 x 16 pixels the slice takes the
polygons that touch the tile on a 128-bit AXI4-Stream, builds and sorts their edges,
sweeps the band into trapezoid slices, clips them to the 64-pixel field, computes each
pixel's covered area in `LANES` lanes, accumulates the areas into a double-buffered tile
and drains the tile as 5-bit doses on a 20-bit AXI4-Stream. It is one flat macro on the
ASAP7 kit, with eight SRAMs, clocked at 941 ps, with an 8-bit register ring on a separate
125 MHz clock.

![Routed slice, run F10](doc/images/layout.png)

*Routed slice of run F10, 259.2 x 162.0 um (the picture is the same to the byte as run
F9's): sorter SRAMs at the west end, the two trapezoid-queue SRAMs on the north edge, the four tile SRAMs at the east end, pins of the
polygon stream on the west edge and of the pixel stream on the east edge.*

**Status: signed off from one clean pass, release 1.2 (run F10).** F10 is `make
signoff` from an empty build folder on the final flow: it built every stage from synthesis to the GDS and the views on commit 3dcd5c3, and a second `make
signoff` in the same build folder, on commit 6626077 with every stage kept by its content
stamps, ran the whole sign-off and `make checks`. The sign-off gave **SIGNOFF PASS** in
modes `func` and `shift`: 30 checks passed, among them the locked limits and the record of
figures (`runs/signoff.csv`, 18 of 18), and none failed or stayed open. `make checks`
passed all six of the project's own checks (run record F10). A release run on the same build
folder, `signoff run signoff/frac_slice.toml --release` on commit 1e3b8df, passed with
every release bar, 30 checks, `release: true` (run record F10, section 4). Release 1.2 is
tagged `v1.2`, on the commit that states it here. Hold at FF leaves +7.91 ps, above the
6 ps that the block must leave for the chip's flat timing. The RTL, constraints, flow and
sign-off configuration have not changed since 3dcd5c3, and F10's layout is the same to the
byte as run F9's, released as release 1.1 (tag `v1.1`). Release 1.0 (run F8, tag `v1.0`)
left hold at FF at +5.29 ps.

Items that the requirements or the specification ask for and that stay open are listed
below and in `signoff/pending`; none of them is a sign-off check.

- Review case R3 is fixed in the RTL: every lane gives the exact area of the fixed-point
  sides, truncated once (specification, sections 7.2 to 8.3), and the testbench holds
  every pixel beat to the exact reference model. The change came after the RTL freeze, at
  commits 9f221f6 to 06db268, and the outline stays frozen at 259.200 x 162.000 um, where
  the starting utilization is 54.52% against the planned 52% (`signoff/pending`,
  `starting_utilization`). The workload figure fell from 0.9357 to 0.8588 (run T7), above
  the 0.8 it must reach.
- Crossing heights are carried as quotient and remainder over each side's own slope, so
  the trapezoid queue needs two SRAMs and the block has eight where the requirements name
  nine (`signoff/pending`, `sram_count`).
- Open: where the rounded sides of a span cross inside a slice (findings E2 and X3), the
  lanes clamp the pixel's signed area once, while the specification counts nothing at
  each y where the sides are swapped. Two bench beats show it and are listed as misses,
  and `signoff/pending` holds it with its figures.

Every figure below comes from F10 unless its row names another run. F10's build folder
holds 162 files besides its logs, and each is the same to the byte as the one that runs
F7, F8 and F9 built step by step (F7's database up to the detailed route, F8's routed ECO
and F9's swap stage, final database, GDS and views), except for dates in the GDS, SPEF and
view SDC files and the compiled simulations of `make checks`; its sign-off report equals F9's in all 97 figures but the RTL simulation
time (run record F10, section 3).

## Targets and results

The table gives each target of the specification against the latest measured figure,
with the run and commit that made it (runs are recorded in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 941 ps at SS, 0.63 V, 100 C, 5% OCV | +2.7 ps at SS (`u_sweep.range_left[3]` to `u_sweep.order_left[124]`), TT +162.2, FF +234.3, mode `func`; every mode and corner met | F10 sign-off, 6626077 |
| Hold | met at SS and FF, with at least 6 ps at FF for flat chip timing (specification, 15.9) | met with the margin: +7.91 ps at FF (`u_clip.stage5_step2[42]` to the scan input of `u_clip.stage5_step[43]`), +21.2 at SS, +13.2 at TT, both modes | F10 sign-off, 6626077 |
| Clock slew | 60 ps at TT | 45.5 ps, 0 of 22,213 register clock pins over | F10 sign-off, 6626077 |
| Placed timing, before the tree | within 47 ps | -122.4 ps before the placement's setup repair, +0.12 ps after it, -9.2 ps after legalization | F10 placement, 3dcd5c3 |
| Throughput, sustained workload | at least 0.8 pixels per lane per cycle | 0.8588 at `LANES` = 2 (was 0.9357 before R3), again in F10's sign-off bench | T7, 6e87194; F10 sign-off, 6626077 |
| Bit-exact against the reference model | every pixel beat | all eleven runs pass against the exact-area model; two beats of `review` (tiles 56 and 58, findings E2 and X3) are listed misses, one dose each | M6, 06db268; F10 sign-off bench, 6626077 |
| Standard cells | 141,000 planned at `LANES` = 2 (the unit estimates summed to 51,000); synthesis may hold 1.5 times | 154,274 after synthesis; 140,604 logic cells at sign-off | F10 synthesis, 3dcd5c3; F10 sign-off, 6626077 |
| Outline | 1.6 : 1 at 52% starting utilization, frozen | 259.200 x 162.000 um (frozen); 54.52% at the floorplan (pending, `starting_utilization`) | F10 floorplan, 3dcd5c3 |
| Port skew | within 5% of the period of the mean (47.05 ps) | 40.4 ps at SS (`u_front.u_ingress.back_data[24]`) | F10 sign-off, 6626077 |
| Static IR drop | 3% per rail | 1.49% (10.4 mV) on VDD, 0.95% (6.7 mV) on VSS, block alone | F10 sign-off, 6626077 |
| DRC, LVS | clean | no judged DRC marker (89 of 442 windows), LVS clean | F10 sign-off, 6626077 |
| Gate-level simulation, equivalence | pass | pass on the synthesized and the final netlist | F10 sign-off, 6626077 |
| Coverage | 90% of lines and branches | 100% of lines and branches, one saturation excluded | F10 sign-off, 6626077 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 18 of 20 (survivors listed in the sign-off notes) | F10 sign-off, 6626077 |
| Scan | chains of at most 500 flops, both domains | 48 chains, longest 467 | F10 placement, 3dcd5c3 |
| Project checks (`make checks`) | all pass | 6 of 6: scan (48 chains, 600 shifts), reset to known outputs (RTL and netlist), SLVT share 0.70%, outline, M7 tracks, abstract | F10, 6626077 |
| Power, workload at TT | reported | 77.6 mW (SRAMs by their Liberty and assumed figures, an estimate) | F10 sign-off, 6626077 |
| Detailed routing memory | clear of the machine's 48 GiB | route: 44.2 GB at 6 threads, 1 h 42 min by the router's log; routed ECO: 43.8 GB at 6 threads, 51 min 33 s of routing (F10). F8's routed ECO peaked at 44.4 GB at 8 threads: the memory is design data, and fewer threads do not lower it | F10, 3dcd5c3; F8, a18c52f |

Figures that rest on the SRAMs' typical-only views (their timing, power and IR drop) are
estimates.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | Top-level testbench and the behavioural models of the SRAM macros and the clock gate |
| `model/` | Bit-exact reference model in Python, its checks, and the generator of `tests/cases/` |
| `tests/cases/` | Bench cases generated by `model/gen_cases.py` (committed with their generator) |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Floorplan check and the project's own sign-off checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only
`SIGNOFF PASS` from it is signed off. It also needs Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

```
make ci
```

It runs `signoff lock` and then four parts side by side, each on a fixed share of
the machine:

- `signoff run signoff/frac_slice.toml --only lock,design,bench,mutants,coverage` on
  4 cores, with its own output folder
- the model's checks
- the case-staleness check
- synthesis and floorplan at 4 threads, a quick placement (`make ci-place`), then
  `signoff run --early` on that placement (4 cores) and the floorplan check on it

The CI placement is a quick legal placement for the early checks. It repeats the full
flow's first global placement, stitches the scan chains, places the pins, fails on an
unconstrained endpoint and then legalizes the cells, writing
`build/frac_slice/ci/place/4_place.odb`. The timing-driven placement, its repair and the
placed timing run only in the full flow (`make place`, `make signoff`). `make early` and
`make check-floorplan` stay on the full flow's placement, and
`make check-floorplan PLACED_DB=file` checks another database.

Every part runs to its end even when another fails. The log gives each step's time, and
its last lines repeat them and name every part that failed. CI calls it from `.ci/run`.

Through `.ci/run`, in a fresh clone of commit 22b1a8b with an empty HOME and an empty
build folder, CI passed in 698 s, within the 20-minute aim, with the machine otherwise
idle. The flow part set that time, and the function group ended 132 s before it. The time
of each step in that run is given below.

| Step | Time (s) |
|---|---|
| `signoff lock` | 2 |
| Design, bench, mutants and coverage | 564 |
| Model checks | 71 |
| Case-staleness check | 1 |
| Synthesis | 278 |
| Floorplan, scan flops and power grid | 151 |
| Quick placement | 85 |
| Early sign-off | 175 |
| Floorplan check | 7 |
| All of `.ci/run` | 698 |

With the timing-driven placement in its flow part, CI took 3,001 s, of which that
placement alone took 2,240 s.

## Build and sign-off

`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `swap`, `final`, `gds`
and `views` run the stages. The routed ECO repairs timing on the route, reroutes the nets
it touched and the nets whose kept wires end on one of their pins at a gcell line (which
stopped the router in earlier runs), and extracts again; the swap stage then mends what
that route moved by threshold-voltage swaps alone, which keep every wire (specification,
section 15.9). Each stage saves its database under `build/frac_slice/` and
reruns only when the content of its inputs changes. `THREADS` sets the thread count (8 by
default) and `ROUTE_THREADS` that of detailed routing and the routed ECO (6). Make passes a
target's variables on to the prerequisites that it builds, so under `make signoff`, or any
target that builds the route, every stage up to the route runs at `ROUTE_THREADS` too; a
stage built on its own (`make place`) runs at `THREADS`. At 10
threads detailed routing peaked at 47.3 GB in the routed ECO of run F3, and at 8 threads at
43.3 GB in that of run F4 and 44.7 GB in run F6 with the exact lanes, too close to the
machine's 47 GiB, so it was set to 6. At 6 threads run F7 peaked at 44.6 GB and routed
for 2 h 8 min, against F6's 1 h 22 min at 8: the peak is design data, and fewer threads do
not lower it. The count stays at 6 so that F7's stages repeat. F8's routed ECO ran at 8
threads and peaked at 44.4 GB. Runs are held to repeat only at a fixed thread count, but
run F10 showed that plain `make signoff` at the default counts rebuilds the released
layout from an empty build folder: its routed ECO at 6 threads came out the same to the
byte as F8's at 8 (run record F10); no other pair of counts was compared. `make signoff` rebuilds everything to the GDS and the
hand-off views (`build/frac_slice/views/`: GDS, abstract LEF, Liberty at SS, TT and FF,
one SPEF for every corner, netlist, the SDC of each mode, and the timing and pin reports;
`make help-views` lists how each is built), then runs the whole `signoff` and
`make checks`, the project's own checks of scan shift, reset to known outputs (on the
RTL after the Yosys front end, `scripts/elaborate_rtl.tcl`, since Icarus Verilog cannot
elaborate some of the RTL's port expressions, and on the synthesized netlist), the SLVT
share, the outline (the starting utilization is held to the pending row
`starting_utilization`), the reserved M7 tracks and the abstract LEF. The integration notes
(`doc/integration.rst`) give the figures of the views for the chip's top level. It runs
outside CI. Run F10 took 5 h 3 min from an empty build folder to the views, with the
detailed route held for 14 minutes while another sign-off used the memory: synthesis 4
minutes, floorplan 1, placement 35, tree 13, global route 35, detailed route 2 h 6 min,
ECO repair 6, routed ECO 67, swap stage 3, final database and GDS 3, views 10; the
sign-off and `make checks` then took 51 minutes (run record F10).
