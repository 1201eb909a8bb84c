# Manning-FRAC slice (`frac_slice`)

`frac_slice` is the polygon fracturing and stripe-clipping rasterizer slice of a
multi-beam mask writer's datapath ASIC. The datapath chip carries 32 of them, one per
band of the writing stripe. For each raster tile of 64 x 16 pixels the slice takes the
polygons that touch the tile on a 128-bit AXI4-Stream, builds and sorts their edges,
sweeps the band into trapezoid slices, clips them to the 64-pixel field, computes each
pixel's covered area in `LANES` lanes, accumulates the areas into a double-buffered tile
and drains the tile as 5-bit doses on a 20-bit AXI4-Stream. It is one flat macro on the
ASAP7 kit, with nine SRAMs, clocked at 941 ps, with an 8-bit register ring on a separate
125 MHz clock.

![Routed slice, run F4](doc/images/layout.png)

*Routed slice of run F4, 259.2 x 162.0 um: sorter SRAMs at the west end, the trapezoid
queue on the north edge, the four tile SRAMs at the east end, pins of the polygon stream
on the west edge and of the pixel stream on the east edge.*

**Status: signed off by run F4; RTL frozen; review case R3 open** (specification,
sections 8.3 and 17). The frozen RTL is that of commit 83105ce, at `LANES` = 2, in the
outline of 259.200 x 162.000 um. Run F3 took it from synthesis to GDS. Run F4 reran the
routed ECO on F3's route, and its whole sign-off run in modes `func` and `shift` ended in
SIGNOFF PASS (29 checks passed, 5 not applicable). Setup is met by +7.6 ps at SS, hold by
+3.2 ps at FF, and the port registers sit within 38.5 ps of the mean clock arrival (bound
47.05 ps).

The reference model now computes each pixel's exact area, independently of the lanes,
and the testbench holds every pixel to it. The lanes still take crossing heights from the
rounded inverse slope, and they miss 31 pixel beats of three bench runs by one dose. The
testbench takes these beats only as listed misses, and `signoff/pending` holds R3 with its
figures. An exact lane needs a quotient by each crossing side's slope. The run record of
the R3 study gives the forms worked through and their cost against the frozen outline and
the rate, and a smaller exact form in the model matches the exact areas.

Run F5 began the whole flow from an empty build folder and repeated run F3 exactly up to
detailed routing, at 8 routing threads with a peak of 42.1 GB. Its routed ECO, with the
hold margin raised to 18 ps to leave 6 ps at FF, inserted 9,193 hold buffers, mostly on
scan paths, and its incremental route stopped on a pin without an access point. The run
was stopped in the ECO's full reroute and has no sign-off figures (run record F5). The
ECO's margin is back at 12 ps, and the 6 ps target at FF stays open.

## Targets and results

The table gives each target of the specification against the latest measured figure,
with the run and commit that made it (runs are recorded in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 941 ps at SS, 0.63 V, 100 C, 5% OCV | worst slack +7.6 ps (TT +178.0, FF +241.8) | F4, 8597af5 |
| Hold | met at SS and FF, with at least 6 ps at FF for flat chip timing (specification, 15.9) | +3.2 ps at FF, below the 6 ps target, +24.4 ps at SS (F3: -4.1 ps at FF); F4's loss after the ECO's repair traced to the port-leaf split (run record F5) | F4, 8597af5 |
| Placed timing, before the tree | within 47 ps | -29.6 ps before the placement's setup repair, -2.3 ps after it | P6, 107a833 |
| Throughput, sustained workload | at least 0.8 pixels per lane per cycle | 0.9357 at `LANES` = 2 | F4, 8597af5 |
| Bit-exact against the reference model | every pixel beat | against the exact-area model, every beat but 31 listed misses (R3, open): `review` 29 beats, `backpressure` and `lanes` 1 each, each one dose off; all eleven runs pass with them listed | R3 before, 388adbe RTL |
| RTL against the final netlist | matched | every register and SRAM input matched; 24 of 60,100 points by 20,000 random cycles | F4, 8597af5 |
| Standard cells | 141,000 planned at `LANES` = 2, corrected from the synthesis of the frozen RTL (the unit estimates summed to 51,000); synthesis may hold 1.5 times | 140,977 after synthesis; sign-off counts 140,408, and 130,890 with buffers and ties aside; 149,364 placed | F3 and F4 |
| Outline | 1.6 : 1 at 52% starting utilization | 259.200 x 162.000 um (frozen), 51.99% at the floorplan | F3, fa85521 |
| Port skew | 5% of the period of the mean | 38.5 ps at SS against 47.05 ps (F3: 49.8 ps) | F4, 8597af5 |
| Slew | 320 ps | met; SRAM clock gates at ICGx4 beside their SRAMs | F4, 8597af5 |
| SLVT share | at most 28% of instances | 0.13% | F4, 8597af5 |
| Static IR drop | 3% per rail | 1.55% (10.8 mV) on VDD, 1.35% on VSS | F4, 8597af5 |
| DRC, LVS | clean | 0 judged violations, LVS clean | F4, 8597af5 |
| Power, workload at TT | reported | 79.8 mW (SRAMs by their Liberty, an estimate) | F4, 8597af5 |
| Coverage | 90% of lines and branches | 100%, one saturation excluded | F4, 8597af5 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 18 of 20 | F4, 8597af5 |
| Scan | chains of at most 500 flops, both domains | 40 chains, longest 496, all flushed | F4, 8597af5 |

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
default) and `ROUTE_THREADS` that of detailed routing (8). At 10 threads detailed routing
peaked at 47.3 GB in the routed ECO of run F3 and 43.3 GB in that of run F4, too close to the
machine's 48 GiB, so it runs at 8. `make signoff` rebuilds everything to the GDS and the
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
