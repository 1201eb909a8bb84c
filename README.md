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

*Routed slice of run F10, 259.2 x 162.0 um. The sorter SRAMs sit at the west end, the two
trapezoid-queue SRAMs on the north edge and the four tile SRAMs at the east end. The
polygon stream enters on the west edge and the pixel stream leaves on the east edge.*

## 1 Status

Release 1.2 (commit 490d895, run F10) is the last signed-off release: `make signoff` from
an empty build folder gave **SIGNOFF PASS** in modes `func` and `shift`, with 30 checks
passed, and `make checks` passed all six of the project's own checks. The layout figures
in the table below are that release's.

Since then the RTL has a crossing correction for findings E2 and X3 of the design review
(specification, sections 7.4, 8.5 and 8.6; commit 0f2f6cf): where the two rounded sides of
a slice cross inside it, one serial unit adds the inverted triangle's share of the pixel
exactly, so every pixel beat of every bench run matches the exact model with no listed
miss. The flow splits slow clock leaves at the global-route stage (commit c5df76c). Its
first implementation, run F11, missed setup at placement (run record F11). Register moves
with the same function took its worst paths off (commits d037c99 and 2b76c76). The pass
on the first of them, run F12, left one path at -39.0 ps after the global route's repairs,
from the crossing resolver's dividers to its phase register, and was stopped (run record
F12). The second commit takes that path off: its pass, run F13, placed at -0.1 ps after
the setup repair and -10.9 ps after legalization, where release 1.2's build read +0.1 and
-9.2 ps, and had not reached sign-off when this was written (run record F13). Its mutant
draw leaves one survivor in the resolver's new decision table (pending row
`frac_slice:mutants`). The outline, pins and macro places are unchanged by design, and the added
logic raises the starting utilization to 57.53% (run F13).

A sign-off of commit e53e16d from a clean checkout, on two machines, failed on
two items outside the pending list: the port skew of `core_clk` at every corner (69.4 ps
at SS against 47.05 ps) and the record of the bench's figures. The record now holds the
crossing correction's figures, and the flow's clock split hangs the late port registers'
buffer beside the branch net's driver (commit 9dac46d). Run F14, `make signoff` on that
flow, reads the port skew of `core_clk` at 36.6 ps at SS, 31.3 at TT and 29.0 at FF, and
its sign-off with `--record` on commit a2a3dd5 ends SIGNOFF OPEN: 27 checks pass and the
only open one is `mutants`, under its pending row (run record F14, section 7). The
crossing-correction layout is therefore not signed off until the mutant survivor is caught.

## 2 Targets and results

The table gives each target of the specification against the latest measured figure and
the run and commit that made it. Every run has a row in the table of runs in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 941 ps at SS, 0.63 V, 100 C, 5% OCV | +2.7 ps at SS (`u_sweep.range_left[3]` to `u_sweep.order_left[124]`), TT +162.2, FF +234.3, mode `func`, every mode and corner met | F10 sign-off, 6626077 |
| Setup with the crossing correction | as above | +1.1 ps at SS (`u_raster.u_cross.phase[2]` to `u_raster.u_cross.remainder[17]`), TT +180.2, FF +256.0 | F14 sign-off, a2a3dd5 |
| Hold | met at SS and FF, at least 6 ps at FF for flat chip timing (specification, 15.9) | +7.91 ps at FF (`u_clip.stage5_step2[42]` to the scan input of `u_clip.stage5_step[43]`), +21.2 at SS, +13.2 at TT, both modes | F10 sign-off, 6626077 |
| Hold with the crossing correction | as above | +6.77 ps at FF (`scan_in[45]` to the scan input of `u_accum.read_select[3]`), +15.1 at SS, +11.9 at TT | F14 sign-off, a2a3dd5 |
| Clock slew | 60 ps at TT | 45.5 ps, 0 of 22,213 register clock pins over | F10 sign-off, 6626077 |
| Clock slew with the crossing correction | 60 ps at TT | 47.4 ps, 0 of 22,841 register clock pins over | F14 sign-off, a2a3dd5 |
| Placed timing, before the tree | within 47 ps | -122.4 ps before the placement's setup repair, +0.12 ps after it, -9.2 ps after legalization | F10 placement, 3dcd5c3 |
| Placed timing with the crossing correction | within 47 ps | -127.0 ps before the setup repair, -0.1 ps after it, -10.9 ps after legalization (F12 on d037c99: -49.3 ps) | F13 placement, 2b76c76 |
| Throughput, sustained workload | at least 0.8 pixels per lane per cycle | 0.8404 at `LANES` = 2 with the crossing correction (0.8588 in release 1.2) | T10, 2b76c76 |
| Bit-exact against the reference model | every pixel beat | all twelve runs pass against the exact-area model with no listed miss | T10, 2b76c76 |
| Standard cells, sign-off's count | 141,000 planned at `LANES` = 2 (the unit estimates summed to 51,000), at most 1.5 times that in logic cells | 150,835 standard cells in the flat synthesized netlist (SRAMs aside), of which 140,604 are logic cells (buffers and tie cells aside) | F10 sign-off, 6626077 |
| Cells, flow's synthesis report | none (for reference) | 154,274, counted unit by unit before the netlist is flattened, with the eight SRAMs | F10 synthesis, 3dcd5c3 |
| Cells with the crossing correction | as above | 161,815 in the flat synthesized netlist with the eight SRAMs (150,843 in release 1.2 by the same count); sign-off's count follows from a sign-off of this RTL | F13 synthesis, 2b76c76 |
| Outline | 1.6 : 1 at 52% starting utilization, frozen | 259.200 x 162.000 um (frozen), 57.53% at the floorplan with the crossing correction (54.52% in release 1.2; pending row `starting_utilization`) | F13 floorplan, 2b76c76 |
| Port skew | within 5% of the period of the mean (47.05 ps) | 36.6 ps at SS (`u_accum.m_axis_pix_tuser[14]`), 31.3 at TT, 29.0 at FF, 0 of 445 port registers over, with the crossing correction (40.4 ps at SS in release 1.2) | F14 sign-off, a2a3dd5 |
| Static IR drop | 3% per rail | 1.49% (10.4 mV) on VDD, 0.95% (6.7 mV) on VSS, block alone | F10 sign-off, 6626077 |
| Static IR drop with the crossing correction | 3% per rail | 1.48% (10.3 mV) on VDD, 0.94% (6.6 mV) on VSS | F14 sign-off, a2a3dd5 |
| DRC, LVS | clean | no judged DRC marker (89 of 442 windows), LVS clean | F10 sign-off, 6626077 |
| Gate-level simulation, equivalence | pass | pass on the synthesized and the final netlist | F10 sign-off, 6626077 |
| Coverage | 90% of lines and branches | 100% of lines and branches, one saturation excluded | F12 record, 2b76c76 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 25 of 30, missing the bar (a new survivor in the crossing resolver's decision table, run record F12, section 7), and 18 of 20; 26 of 30 on d037c99 (run M8) | M9, 2b76c76 |
| Scan | chains of at most 500 flops, both domains | 48 chains, longest 467 | F10 placement, 3dcd5c3 |
| Project checks (`make checks`) | all pass | 6 of 6: scan (48 chains, 600 shifts), reset to known outputs (RTL and netlist), SLVT share 0.70%, outline, M7 tracks, abstract | F10, 6626077 |
| Power, workload at TT | reported | 77.6 mW (SRAMs by their Liberty and assumed figures, an estimate) | F10 sign-off, 6626077 |
| Power with the crossing correction | reported | 77.16 mW (same estimate) | F14 sign-off, a2a3dd5 |

The two cell counts come from one synthesis. Once the units are flattened, the cleanup
that follows removes the cells that drive nothing read in the whole slice, so the netlist
that sign-off reads holds 3,431 standard cells fewer than the unit-by-unit count (run
record F10, section 3). Figures that rest on the SRAMs' typical-only views (their timing,
power and IR drop) are estimates.

## 3 Open items

The items below stay open. The first three are rows of `signoff/pending`; the third is a
sign-off check.

- `starting_utilization`: the exact lanes of review case R3 and the crossing correction
  of findings E2 and X3 came after the RTL freeze, so the frozen outline of
  259.200 x 162.000 um starts at 57.53% utilization against the planned 52% (54.52% in
  release 1.2).
- `sram_count`: crossing heights are carried as quotient and remainder over each side's
  own slope, so the trapezoid queue needs two SRAMs and the block has eight where the
  requirements name nine.
- `frac_slice:mutants`: the decision table of the crossing resolver (commit 2b76c76)
  brought a survivor that stops the compare one cycle late at a level of exactly -4, and
  the draw catches 25 of 30 against the bar of 26 (run M9). Seven new crossing tiles cover
  the table's entries at their boundaries, but the bench does not time the resolver, and
  no tile stops at -4 through the mutated entry (run record F12, section 7).
- The crossing correction's layout (run F14) passes every sign-off check but `mutants`
  (SIGNOFF OPEN, run record F14, section 7), so there is no release 2.0 and release 1.2
  stays the signed-off layout. Rows of the table without an F14 figure, and the
  integration notes, still give release 1.2's figures. The comparison of F14's abstract
  with release 1.2's (`scripts/compare_lef_pins.py`) has not been made; `make checks`
  on F14 passed its abstract against F14's own layout.
- The routed ECO's own port split still times its new nets on no wire (EST-0027), since
  it can only run after the route (run record G1). The slow-leaf split now runs at the
  global-route stage; F14 carried it through to sign-off.
- The crossing correction adds 1,207 um2 of cells, about half the area that the next step
  towards the planned 52% has to recover.
- The route stage's own timing report and sign-off differ on single hold endpoints by a
  few ps (run record F8). In F14 that report, on one extraction for both corners, read
  -86.50 ps of hold where the routed ECO, reading the same SPEF for each corner, read
  -5.05 ps; no later stage uses it, and the difference was not looked into (run record
  F14, section 5).
- Detailed routing peaks at 46,296 MB in F14 (44.2 GB in F10), against the machine's
  48,327 MB, and fewer threads do not lower it (record "Thread count and memory of
  detailed routing").

## 4 Tools

The project needs the machine's `signoff` command, which is its sign-off, and only
`SIGNOFF PASS` from it is signed off. It also needs Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## 5 Test command

```
make ci
```

CI runs `.ci/run`, which checks that the tools are installed and then calls `make ci`.
The target runs `signoff lock` and then four parts side by side: `signoff run
signoff/frac_slice.toml --only lock,design,bench,mutants,coverage`, the model's checks,
the case-staleness check, and synthesis, floorplan and a quick placement followed by
`signoff run --early` and the floorplan check on that placement. Every part runs to its
end, and the log ends with each step's time and the parts that failed. CI last passed in
935 s through `.ci/run` on a fresh clone of commit c5df76c with an empty HOME (record "CI
run times").

## 6 Build

`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `swap`, `final`, `gds`
and `views` run the stages, and each reruns only when the content of its inputs changes.
The routed ECO and the swap stage are described in the specification, section 15.9.
`THREADS` sets the thread count (8) and `ROUTE_THREADS` that of detailed routing and the
routed ECO (6). `make views` writes the hand-off views to `build/frac_slice/views/`, and
`make help-views` lists how each is built. `make checks` runs the project's own checks of
scan shift, reset to known outputs, SLVT share, outline, reserved M7 tracks and the
abstract LEF. `make signoff` rebuilds everything to the views and then runs the whole
`signoff` and `make checks`. It runs outside CI. In run F10 the build from an empty
folder to the views took 5 h 3 min, and the sign-off and `make checks` 51 min (run record
F10). The integration notes give the figures of the views for the chip's top level.

## 7 Repository layout

The folders hold the following.

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, design review and integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | Top-level testbench and the behavioural models of the SRAM macros and the clock gate |
| `model/` | Bit-exact reference model in Python, its checks, and the generator of `tests/cases/` |
| `tests/cases/` | Bench cases generated by `model/gen_cases.py` (committed with their generator) |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Floorplan check and the project's own sign-off checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Table of runs and a record of each run that decided something |
