# Embroidery-MSR

Embroidery-MSR is the microscan super-resolution assembler of a spaceborne
thermal imager. It corrects each raw pixel of four 64x64 detector subframes
with a per-pixel gain and offset, refines the offset map from the scene,
interleaves the four corrected subframes into one 128x128 frame and sharpens
it with a 5x5 Wiener kernel. The block is one flat level, `msr`, on IHP
SG13G2 at 103 MHz, with six 1024x64 SRAM macros, one deconvolution lane
(`LANES` = 1) and an APB4 register file.

![Floorplan by unit, run 036 (release 1.3)](runs/036_floorplan.png)

The macros sit in two rows of three, gain map and phase banks 0 and 1 to the
north, offset map and phase banks 2 and 3 to the south, with their pins
facing the band of logic between them. Pixels enter at the west edge, the
output stream leaves at the east edge, and APB, BIST, scan, clocks and resets
enter through the pin channel in the north row. The picture colours the
standard cells by unit; the routed layout with its fill is in the run
records.

## Status

**Release 1.3** is commit 1d8f921, signed off: the layout of commit
3bfcad9, the views of commit d6cbe89, and the sign-off configuration of
1d8f921, which judges the kit's main rules in the run of record and runs
the kit's whole DRC deck apart. It holds the frozen RTL of release 1.1
(commit a6d783c), the locked testbench, and the constraints, outline and layout of release 1.2 up to the
ECO stage, byte for byte. It adds what the chip's owner needs to take the
block (the specification, sections 10.6 and 11.4, and the integration
notes):

- A fill stage after the ECO stage. Every row gap of four sites or more
  takes an `sg13g2_decap_4` for Activ, and `density_fill` draws metal fill
  on Metal1 to TopMetal1 in the core, with square 5, 2 and 1 um shapes on
  Metal2 to Metal5. TopMetal2 stays free for the chip. Fill keeps clear of
  the nets of every setup path under 1.0 ns, since the extraction leaves
  fill out and grounded fill had taken up to 0.47 ns from weak drivers on
  long nets (run 036e).
- The kit's whole DRC deck, its main, extra and density rules, in a
  configuration of its own (`signoff/msr_extra.toml`, `make drc-deck`),
  which a release runs beside the release bars. The run of record judges
  the main rules, as sign-off applies them to a block, since the density
  rules include TM2.c, the chip's rule on the chip's layer (below).
- `scripts/fill_cost.tcl`, which bounds the fill's timing cost with the
  fill extracted as grounded wires.
- Shift-mode Liberty models at the slow, typical and fast corners, the
  reset pins' and `bist_en`'s arcs as the netlist calls for them, and
  leakage and clock-pin energy in all six models (`scripts/view_power.py`).
- `make abstract-trial`, which routes, feeds and times the committed LEF
  and Liberty in a top of its own, as the chip will.

The build was made in the project's own checkout beside the locked limits
and the locked testbench, with the build folder emptied first (run 039, at
1d8f921). `make views THREADS=8` rebuilt every stage and the views in 65
minutes; every database, the final DEF and netlist came out byte for byte
run 036's (at 3bfcad9), the GDS differs only in its header's date, and the
built LEF and Liberty models equal the committed ones of d6cbe89. `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` found every stage up to date and
ends in **SIGNOFF PASS msr**: 31 checks passed (`lock` and the RTL `faults`
judged, `drc` with no marker on the main rules), frozen, levels and record
not applicable, and every own script passed. Run 040 held the same build to
the release bars (`--release`) and ends in **SIGNOFF PASS msr**: 32 checks
passed, `faults` 12 of 12 (the seven layout faults planted as well) and
`record` 20 of 20. Run 041, the whole deck (`make drc-deck`) on the same
GDS, ran 862 of the kit's rules in 48 minutes and found one marker, TM2.c:
`drc` is OPEN on it alone, listed in `tb/pending` for `msr-extra`, and the
verdict reads SIGNOFF PARTIAL msr-extra, since `--only drc` leaves the other
checks out. The commits after 1d8f921 add the run records and documents,
which no stage and no check reads but `record`'s `runs/signoff.csv`, left
unchanged by run 039. Every figure below comes from run 036 (layout of
3bfcad9), which runs 039 to 041 repeat figure for figure on the same
layout, unless the table says otherwise (`runs/036_release13.rst`,
`runs/039_release13_signoff.rst`).

The release's own targets, measured as in run 034 (sign-off, the own
scripts, `scripts/cell_count.tcl` and the flow's own logs):

| Figure | Release 1.2 (run 034) | Target of 1.3 | Release 1.3 (runs 036 and 039 to 041) |
|---|---|---|---|
| DRC, run of record (the kit's main rules) | 0 markers | no marker | **0 markers** (run 039), met |
| DRC, whole deck (main, extra and density rules, `make drc-deck`) | extra and density rules not run | no marker but TM2.c, the chip's rule | **TM2.c only** (TopMetal2 at 0%, the chip's layer; runs 038 and 041, 862 rules), open as the chip's rule in a `tool:` row, with `scripts/topmetal2.py` standing in |
| Setup, func, slow, final, fill's capacitance counted | +0.453 ns | at least +0.170 ns | **+0.379 ns** with the fill as grounded wires (+0.453 ns in sign-off without it), met |
| Hold, fast, final, both modes | +0.101 ns | at least +0.082 ns | **+0.101 ns** (sign-off), +0.097 ns with grounded fill, met |
| Core clock skew and insertion delay, slow | 0.262 / 2.507 ns | at most 0.454 / 2.650 ns | **0.262 / 2.507 ns**, 0.249 / 2.516 ns with grounded fill, met |
| Full load, half rate and idle against full load | 13.73 mW, 80.2%, 12.0% | at most 14.36 mW, 80.4%, 15% | **13.75 mW, 80.2%, 12.1%**, met |
| Shift-mode Liberty models | none | slow, typical and fast, held by `[[rebuilt]]` and `scripts/check_views.py` | **three models**, `rebuilt` 7 of 7, `check_views.py` passed, met |
| Power data in the models | none | leakage and clock-pin internal power at each corner | **all six models** (slow func: `clk` 136.54 pJ a cycle, `pclk` 11.634 pJ, leakage 115.3 uW), met |
| Abstract trial | not run | passes | **passes** (376 nets routed without a marker, 68 straps fed, both modes at three corners), met |

The setup and hold figures with fill come from `scripts/fill_cost.tcl`,
which extracts the fill as grounded wires, an upper bound of the floating
fill's cost (the specification, section 11.4). Sign-off's own timing is
release 1.2's to the picosecond, because its extractor skips fill shapes
and the fill stage moves no wire.

The targets of the specification, against releases 1.1 and 1.2:

| Target (specification) | Limit | Release 1.1 (run 023) | Release 1.2 (run 034) | Release 1.3 (runs 036 and 039) | Source |
|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 9.71 ns | setup +0.170 ns | setup +0.453 ns (func); shift +6.101 ns | setup +0.453 ns (func); shift +6.101 ns | sign-off `slack` |
| Hold, fast corner | 0 ns | +0.082 ns | +0.101 ns in both modes | +0.101 ns in both modes | sign-off `slack` |
| Core clock insertion delay, slow corner | 2.7 ns | 2.650 ns | 2.507 ns | 2.507 ns (macro `A_CLK` 2.290 to 2.357 ns) | `scripts/clock_tree.tcl` |
| Core clock skew, slow corner | 0.6 ns | 0.470 ns | 0.262 ns | 0.262 ns over 6,977 sinks, macro clock pins included | as above |
| Clock slew at register clock pins, typical corner | 150 ps | 133.7 ps | 73.6 ps | 73.6 ps (115.8 ps at the slow corner) | sign-off `clocks`; slow: `scripts/clock_tree.tcl` |
| Core flops behind clock gates | 90% | 98.4% | 98.4% | 98.4% (113 free-running of 6,971) | `scripts/gating_share.py` |
| Last beat after subframe 3's last pixel, one lane | 12,800 cycles | 12,440 cycles | 12,440 cycles | 12,440 cycles | sign-off `bench` |
| Idle and half load against full load, slow corner | 15%, 82% | 12.1%, 80.4% | 12.0%, 80.2% | 12.1%, 80.2% (full 13.75 mW, of which ties, diodes and filler cells 0.019 mW) | `scripts/power.py` |
| Static IR drop per rail | 3% | 0.060% VSS, 0.065% VDD | 0.045% | 0.039% VSS, 0.039% VDD (0.43 mV) | sign-off `ir` |
| Die area (outline goal of RTL freeze) | 4,255,786 um2 | 4,255,786 um2 | 4,255,786 um2 | 4,255,786 um2 | sign-off `goals` |
| Utilization, cells and macros over the core | 53% at the start | 60.1% placed, 63.8% final | 58.4% placed, 61.1% final | 58.4% placed, 61.1% final | `scripts/utilization.tcl` |
| Planned size | 31,000 placed cells | 59,551 | 52,114 | 52,114 placed cells, of which 36,158 logic and 9,851 repair buffers, and 218,521 filler cells beside them | `scripts/cell_count.tcl`, sign-off `size` |
| DRC of the run of record (the kit's main rules), LVS, routing, antennas | no marker | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass, 0 router violations, 0 antenna nets | sign-off |
| DRC, whole deck (main, extra and density rules) | no marker | not run | not run | TM2.c only, the chip's rule (open; runs 038 and 041) | `make drc-deck` |
| Equivalence, structure, crossings | pass | pass | pass | pass | sign-off |
| Line and branch coverage | 90% | 98.2%, 98.9% | 98.2%, 98.9% | 98.2% lines, 98.9% branches | sign-off `coverage` |
| Mutants caught | 85% | 93% (28 of 30) | 93% (28 of 30) | 93% (28 of 30; control 20 of 20) | sign-off `mutants` |

**Release 1.2** stays buildable at commit d2d880c (runs 033 to 035,
`runs/034_release12.rst`), **release 1.1** at commit 9a01d7a
(`runs/023_release11.rst`) and **release 1.0** at commit dfebea0
(`runs/016_release.rst`). The locked testbench signed off all three, each
with SIGNOFF PASS at the release bars. RTL freeze of 1.0 was declared at
5f3463d and of 1.1 at 09c0bcf (RTL of a6d783c). The outline follows from
the freeze of 1.0 (a core of 2,580.00 x 1,614.06 um, a die of 2,600.16 x
1,636.74 um = 4,255,786 um2, 323 north pins in 388 slots of a 186.56 um
channel; the specification, section 10.1).

Closed: the specification, the reference model and the locked testbench; the
RTL at full size and its freeze for 1.1 with the design review of the change
(`doc/design_review.rst`, section 5); the floorplan with the line buffer
fence, power grid, placement, scan (eight chains, shift simulated through
every chain), the clock tree with its balance on the routed extraction,
global and detailed routing, antenna repair, the ECO stage, filler cells and
metal fill under the kit's density rules, GDS, the hand-off views (`make
views`: LEF, Liberty in both modes at three corners with power data, checked
by `scripts/check_views.py` and held to the committed ones by sign-off), the
abstract trial, the integration notes (`doc/integration.rst`), the full
sign-off in both modes at the slow, typical and fast corners, the kit's
whole DRC deck on the release layout, the faults of the project's own
checks, and the project's own scripts. Every figure in this file comes from
sign-off or a committed script.

Open, and left out:

- TopMetal2 density (the kit's TM2.c, at least 25% of the layout) is the
  chip's to meet, and the one marker of the whole deck. TopMetal2 over the
  block is the chip's, and the block draws none, so the rule reads 0% on
  the block alone and is met only by the chip's straps and fill over it.
  `tb/pending` lists it as a `tool:` row for `msr-extra`, since sign-off
  judges the kit's global rule on a block whose limits end at TopMetal1,
  and `scripts/topmetal2.py` stands in by holding the block free of
  TopMetal2. The run of record and the release bars run the main rules
  and are not affected.
- Release 1.1's own half-rate target of 80% is missed at 80.2%; the
  specification's limit is 82%.

Known weaknesses:

- The fill's capacitance is not in sign-off's timing, because the
  extractor skips fill shapes. Its cost is bounded by
  `scripts/fill_cost.tcl` with the fill as grounded wires; floating fill
  costs less, but by how much was not measured. The keep-out guards the
  worst path to each endpoint only, and the register file's read data still
  lose 0.209 ns to grounded fill.
- The Metal4 density's lowest 800 um window is 25.3% against the kit's
  25%, and Metal2's whole-block figure 36.2% against 35%: a layout change
  in the band can bring a density marker.
- The decap cells leak far more at the fast corner: the timing models give
  the block 320 uW of leakage at the fast corner against 115 uW at the slow
  one, most of it the decap cells' by the kit's cell figures.
- The global-route estimate still reads some paths 0.4 to 1.0 ns better
  than the routed wires (the read ports' taps, the register file's read
  data, the lane's pre-add; the correlation tables of runs 030 and 034),
  after the fit of the layer capacitance. The global-route stage covers it
  with a setup margin of 0.9 ns, a figure measured on run 028. The fitted
  capacitances and the clock wire estimate come from run 023's extraction
  and are not refitted by the flow.
- Repeaters every 600 um leave longer wires, which took 431 antenna diodes,
  and the macro input pins need a buffer of their own (104) where their
  routed slew would exceed the limit. The ECO stage's slew mending has run
  on one pin only, the same in runs 034 and 036, driven by a buffer.
- The routed setup before the ECO stage, -0.067 ns, is 0.033 ns inside
  release 1.2's target, and rests on the global-route estimate of the
  register file's read data, which the routed wires read 0.53 ns lower.
- The five `read_pending` registers on the leaf tap take 40 delay buffers,
  which run in idle; the leaf tap's far-load chains to the macros remain.
- The ECO stage's latency balance added no buffer in runs 028 to 036, since
  the routed skew was already below its goal; it has run only on run 023's
  routed database (run 027b).
- The stepped front end holds up to five pixels through a pause of up to 16
  cycles before it pushes them out, so at pixel rates below one in 16
  cycles a pixel costs extra step-root edges, and the bank writes and the
  row interlock come up to 16 cycles later than in release 1.0. The
  testbench's slow, pause and random runs pass.
- Two mutants survive that no port-level test can show: the pclk copy of
  the BIST ready, which always arrives before the eighth pclk edge, and
  A_REN high on offset map writes, which only makes them write-through.
- The bench holds twelve runs, its limit, so the second seed of the reset
  run gave way to `+test=bist_reset`; the remaining reset run covers rst_n
  alone and with presetn. The `bist_reset` run cannot see A_BIST_EN and
  relies on the wrapper's assertions for the macro rule; its output check
  cannot fail, since no frame completes in that run, and it never combines
  presetn with the core resets.
- The EARLY_FRAME limit leaves 106 cycles between the 8,704-cycle settle
  gap and a frame that would be refused.
- The BIST ports' minimum input delay of 0 ns puts the macro BIST pins
  below their hold time before repair; the repair covers them with delay
  cells, and the constraint was not revisited. The block's own constraints
  bound `bist_en` to one `clk` period, tighter than the `pclk` budget that
  the models give the chip.
- The written SDCs in the views carry the block's own constraints, not the
  models' view-only constraints of the reset pins and `bist_en`.
- `make views` now takes about 25 minutes, of which the power simulations
  take 18, and `make signoff` runs the power check's simulation again.

## Running

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the test of the stage hashes' settings, the model's tests, `signoff run signoff/msr.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its checks (unconstrained endpoints, constraints that match nothing, macro
legality, unconnected supplies), `signoff run --early` on the placed
database and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis (ORFS), floorplan, power grid, placement |
| `make route`, `make eco`, `make fill`, `make gds` | the stages up to detailed routing, the setup and hold ECO on the routed database (it passes the database unchanged when both are met on its own extraction), filler cells and metal fill, and GDS |
| `make views` | the hand-off views in `build/msr/views/`: LEF abstract, final netlist, both modes' SDC, SPEF at the slow, typical and fast corners, and Liberty in both modes at those corners with power data from simulations of the final netlist, checked by `scripts/check_views.py`; the LEF and Liberty are committed in `views/` (about 25 minutes) |
| `make abstract-trial` | the committed LEF and Liberty routed, fed from TopMetal2 and timed in a top of their own (`ABSTRACT_VIEWS` names another folder) |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/msr.toml` and the project's own scripts; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` holds it to the release bars and plants the layout faults (the command refuses both flags in one run). Run 039: 65 minutes to the views at `THREADS=8`, 40 minutes of sign-off with `--record` and 12 of own scripts |
| `make drc-deck` | the kit's whole DRC deck, its main, extra and density rules, on the final GDS (`signoff/msr_extra.toml`, the `drc` check alone; output in `DECK_OUT`, default `build/signoff/msr_extra`; run 041: 48 minutes) |
| `make own-checks` | the project's own scripts on the final layout |
| `make scan-netlist` | the netlist of the scan database, which the scan shift check's fault test reads |
| `python3 model/gen_cases.py` | regenerates the testbench vectors in `tests/cases/` |

Stages keep a content hash beside each database and rerun only when their
inputs change. `BUILD` (default `build/`) and `THREADS` (default 4) may be
set on the command line; a run repeats exactly only at the same thread
count. `ROUTE_PASSES` bounds the router's passes (default 12) and, like any
other setting on the command line, enters the stage hashes; `BUILD`,
`THREADS`, `SIGNOFF_OUT`, `SIGNOFF_FLAGS` (of any number of words) and
`DECK_OUT` do not (`tests/make/stage_settings.sh`, in `make ci`). A run of record
is made in the project's own checkout beside the locked limits, with the
build folder emptied first, so that sign-off's `lock` check is judged.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command; only its SIGNOFF PASS signs the
  design off
- OpenROAD-flow-scripts (synthesis), OpenROAD, Yosys with read_slang
- Verilator and Icarus Verilog, KLayout with its Python module
- Python 3 with NumPy
- the IHP SG13G2 kit in `$PDK_ROOT`

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one module a file, top module `msr` |
| `tb/` | the locked top-level testbench `msr_tb`, its pending list (the project's one pending list, with the whole deck's TopMetal2 density row) and behavioural cell models for own simulations |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | generated testbench vectors; `tests/faults/` bad inputs for the bench and the project's own checks; `tests/make/` the test of the stage hashes' settings |
| `constraints/` | one SDC per mode (`func`, `shift`) and their common part |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own sign-off scripts, the cell count and the layout pictures |
| `views/` | the released LEF abstract and Liberty models, generated by `make views` |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and a record of each run that decided something |
