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

![Routed slice, run F4](doc/images/layout.png)

*Routed slice of run F4, 259.2 x 162.0 um: sorter SRAMs at the west end, the trapezoid
queue on the north edge, the four tile SRAMs at the east end, pins of the polygon stream
on the west edge and of the pixel stream on the east edge.*

**Status: not signed off.** Review case R3 is fixed in the RTL: every lane now gives the
exact area of the fixed-point sides, truncated once (specification, sections 7.2 to 8.3),
and the testbench holds every pixel beat to the exact reference model. The change came
after the RTL freeze, at commits 9f221f6 to 06db268, and the outline stays frozen at
259.200 x 162.000 um. Run F4, the signed-off run of the RTL before the change, is
superseded, and no run of the present RTL has been signed off yet.

- Crossing heights are carried as quotient and remainder over each side's own slope. A
  divider per side in the clipper forms them for the slices that need it, and a serial
  resolver decides the few results that lie within 2^-12 unit of a unit boundary. The
  workload figure fell from 0.9357 to 0.8588 (run T7), above the 0.8 it must reach.
- The inverse slope is no longer formed, so the trapezoid queue needs two SRAMs and the
  block has eight. The exact lanes add 13,104 cells (154,081 in all) and raise the
  starting utilization to 54.53% (run P7), and 48 scan chains keep each under 500 flops.
- Open: where the rounded sides of a span cross inside a slice (findings E2 and X3), the
  lanes clamp the pixel's signed area once, while the specification counts nothing at
  each y where the sides are swapped. Two bench beats show it and are listed as misses,
  and `signoff/pending` holds it with its figures.

Run F7 is the final pass of the present RTL from an empty build folder (run record F7).
It has reached the routed ECO: global routing with no overflow, detailed routing with no
violations at a peak of 44.6 GB, and setup +3.0 ps and hold -2.7 ps on the extracted
route. Its ECO repaired them to +1.7 ps and 8.0 ps on its own timing, and its incremental
route of the 731 nets it touched stopped on a pin without an access point (DRT-1231) that
the repair had not touched, as in F5 and F6; the ECO stage reruns from its repair. Three faults of the flow scripts that only this pass reached were
fixed on the way, each before the stage that reads the script ran (run record F7). F7's
final database, views, sign-off run and project checks are still to run, and no run of
the present RTL has a sign-off verdict yet. Run F6 was the first pass of the new RTL
(commit 89ade4b, with 40 scan chains), run to find what the final pass must fix.

## Targets and results

The table gives each target of the specification against the latest measured figure,
with the run and commit that made it (runs are recorded in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 941 ps at SS, 0.63 V, 100 C, 5% OCV | F7 (present RTL): +3.0 ps on the extracted route before its ECO, +1.7 ps after the ECO's repair on its own timing, not yet routed or signed off. F4 (RTL before R3): +7.6 ps (TT +178.0, FF +241.8) | F7, 75d0084; F4, 8597af5 |
| Hold | met at SS and FF, with at least 6 ps at FF for flat chip timing (specification, 15.9) | F7: -2.7 ps before its ECO, 8.0 ps after its repair (362 buffers, not yet routed). F4: +3.2 ps at FF, below the 6 ps target | F7, 75d0084; F4, 8597af5 |
| Placed timing, before the tree | within 47 ps | -122.4 ps before the placement's setup repair, +0.12 ps after it, -9.2 ps after legalization | F7 placement, 399786d |
| Throughput, sustained workload | at least 0.8 pixels per lane per cycle | 0.8588 at `LANES` = 2 (was 0.9357 before R3) | T7, 6e87194 |
| Bit-exact against the reference model | every pixel beat | all eleven runs pass against the exact-area model; two beats of `review` (tiles 56 and 58, findings E2 and X3) are listed misses, one dose each | M6, 06db268 |
| Standard cells | 141,000 planned at `LANES` = 2 (the unit estimates summed to 51,000); synthesis may hold 1.5 times | 154,081 after synthesis, with the exact lanes | P7, 89ade4b |
| Outline | 1.6 : 1 at 52% starting utilization, frozen | 259.200 x 162.000 um (frozen); 54.53% at the floorplan with the exact lanes | P7, 89ade4b |
| Port skew | 5% of the period of the mean | F4: 38.5 ps at SS against 47.05 ps | F4, 8597af5 |
| Slew | 320 ps | F4: met | F4, 8597af5 |
| SLVT share | at most 28% of instances | F4: 0.13% | F4, 8597af5 |
| Static IR drop | 3% per rail | F4: 1.55% (10.8 mV) on VDD, 1.35% on VSS | F4, 8597af5 |
| DRC, LVS | clean | F4: 0 judged violations, LVS clean | F4, 8597af5 |
| Power, workload at TT | reported | F4: 79.8 mW (SRAMs by their Liberty, an estimate) | F4, 8597af5 |
| Coverage | 90% of lines and branches | 100% of lines and branches, one saturation excluded | M6, 06db268 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 18 of 20 | M6, 06db268 |
| Scan | chains of at most 500 flops, both domains | 48 chains, longest 467, on the CI placement | CI, 9382098 |
| Detailed routing memory | clear of the machine's 48 GiB | F7: peak 44.6 GB at 6 threads, 2 h 8 min; F6: 44.7 GB at 8 threads, 1 h 22 min. The memory is design data, and fewer threads do not lower it | F7, 399786d; F6, 89ade4b |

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

`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` and
`views` run the stages. Each stage saves its database under `build/frac_slice/` and
reruns only when the content of its inputs changes. `THREADS` sets the thread count (8 by
default) and `ROUTE_THREADS` that of detailed routing and the routed ECO (6). Make passes a
target's variables on to the prerequisites that it builds, so under `make signoff`, or any
target that builds the route, every stage up to the route runs at `ROUTE_THREADS` too; a
stage built on its own (`make place`) runs at `THREADS`. At 10
threads detailed routing peaked at 47.3 GB in the routed ECO of run F3, and at 8 threads at
43.3 GB in that of run F4 and 44.7 GB in run F6 with the exact lanes, too close to the
machine's 47 GiB, so it was set to 6. At 6 threads run F7 peaked at 44.6 GB and routed
for 2 h 8 min, against F6's 1 h 22 min at 8: the peak is design data, and fewer threads do
not lower it. The count stays at 6 so that F7's stages repeat. `make signoff` rebuilds everything to the GDS and the
hand-off views (`build/frac_slice/views/`: GDS, abstract LEF, Liberty at SS, TT and FF,
one SPEF for every corner, netlist, the SDC of each mode, and the timing and pin reports;
`make help-views` lists how each is built), then runs the whole `signoff` and
`make checks`, the project's own checks of scan shift, reset to known outputs, the SLVT
share, the outline, the reserved M7 tracks and the abstract LEF. The integration notes
(`doc/integration.rst`) give the figures of the views for the chip's top level. It runs
outside CI. Run F3 took about four and a half hours from
an empty build folder: placement 41 minutes, tree 9, global route 25, detailed route 72,
ECO 51, final and GDS 5, and the whole sign-off 60 with the own checks and views beside
it. The ECO of run F4 took 57 minutes: 7 for the repair and 50 for routing and the
extraction after it.
