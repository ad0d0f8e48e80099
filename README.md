# Embroidery-MSR

Embroidery-MSR is the microscan super-resolution assembler of a spaceborne
thermal imager. It corrects each raw pixel of four 64x64 detector subframes
with a per-pixel gain and offset, refines the offset map from the scene,
interleaves the four corrected subframes into one 128x128 frame and sharpens
it with a 5x5 Wiener kernel. The block is one flat level, `msr`, on IHP
SG13G2 at 103 MHz, with six 1024x64 SRAM macros, one deconvolution lane
(`LANES` = 1) and an APB4 register file.

![Floorplan by unit, run 016](runs/016_floorplan.png)

The macros sit in two rows of three, gain map and phase banks 0 and 1 to the
north, offset map and phase banks 2 and 3 to the south, with their pins
facing the band of logic between them. Pixels enter at the west edge, the
output stream leaves at the east edge, and APB, BIST, scan, clocks and resets
enter through the pin channel in the north row. The picture colours the
standard cells by unit; the routed layout is in the run records.

## Status

**Release 1.0** is the layout of commit dfebea0. Its build was made by
`make signoff THREADS=8` in the project's own checkout beside the locked
limits, with the build folder emptied first, and that build was judged
twice (`runs/016_release.rst`). The command refuses `--release` and
`--record` in one run, so both sign-off runs and the own scripts were
started by hand on that build, with the Makefile's own commands. Run 016 (`--record`, which wrote
`runs/signoff.csv`) ends in **SIGNOFF PASS msr**: 31 checks passed, `lock`
and `faults` judged, and frozen, levels and record not applicable. Run 017,
the release run (`--release`, nothing open, the five layout faults planted
as well), ends in **SIGNOFF PASS msr** with 32 checks passed and frozen and
levels not applicable. Every own script passed on that build, and
`signoff/pending` is empty. The commits after dfebea0 add the recorded
figures, the names of three faults in the sign-off configuration (f4e687a,
before run 017) and documents and run records, none of which a stage
reads. Every figure below comes from run 016 unless the table says
otherwise; run 017 gave the same figures.

RTL freeze is declared at the RTL of commit 5f3463d, and the outline
follows from it (a core of 2,580.00 x 1,614.06 um at a 53% start, a die of
2,600.16 x 1,636.74 um = 4,255,786 um2, 323 north pins in 388 slots of a
186.56 um channel; the specification, section 10.1). The locked limits
carry that die area as a goal. One RTL change was made after freeze, for a
finding of the design review (section 4, case 1): a core reset no longer
cuts a BIST session (commit 82fba43; the wrapper's assertion added in
25f8e11 is for simulation only).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 9.71 ns | setup +0.099 ns (func, slow); shift +5.931 ns | run 016 sign-off `slack` |
| Hold, fast corner | 0 ns | +0.064 ns in both modes | run 016 sign-off `slack` |
| Core clock insertion delay, slow corner | 2.7 ns | 2.656 ns (macro `A_CLK` 2.202 to 2.371 ns) | `scripts/clock_tree.tcl` on run 016 |
| Core clock skew, slow corner | 0.6 ns | 0.454 ns over 6,754 sinks, macro clock pins included | as above |
| Clock slew at register clock pins, typical corner | 150 ps | 105.5 ps | run 016 sign-off `clocks` |
| Core flops behind clock gates | 90% | 98.4% (108 free-running of 6,748) | `scripts/gating_share.py` on run 016 |
| Idle standard-cell power against full load | 15% | 9.3% | `scripts/power.py` on run 016 |
| Half-rate power against full load, over a frame | 82% | 81.5% (full load 18.87 mW, slow corner) | `scripts/power.py` on run 016 |
| Last beat after subframe 3's last pixel, one lane | 12,800 cycles | 12,440 cycles | run 016 sign-off `bench` |
| Static IR drop per rail | 3% | 0.071% VSS, 0.046% VDD (grid fed over all TopMetal1 pin shapes) | run 016 sign-off `ir` |
| Die area (outline goal of RTL freeze) | 4,255,786 um2 | 4,255,786 um2 | run 016 sign-off `goals` |
| Utilization, cells and macros over the core | 53% at the start | 57.4% placed, 60.8% final | `scripts/utilization.tcl` on run 016 |
| Planned size | 31,000 placed cells | 48,081 placed cells, of which 28,424 logic (the specification, section 12) | `scripts/cell_count.tcl`, run 016 sign-off `size` |
| DRC, LVS, routing, antennas | no marker | 0 markers (kit's main rules, 590 rules), LVS pass, 0 router violations, 0 antenna nets | run 016 sign-off |
| Equivalence, structure, crossings | pass | pass (545 crossings, 2 entries taken on their reason) | run 016 sign-off |
| Line and branch coverage | 90% | 98.1% lines, 98.7% branches | run 016 sign-off `coverage` |
| Mutants caught | 85% | 90% (27 of 30; control 20 of 20) | run 016 sign-off `mutants` |

Closed: the specification, the reference model and the testbench; the RTL
at full size and its freeze; the floorplan, power grid (Metal5 straps over
the macros and the band, TopMetal1 supply straps), placement, scan (eight
chains, shift simulated through every chain), the clock tree, global and
detailed routing, antenna repair, the ECO stage's extraction and checks,
fill, GDS, the hand-off views (`make views`, checked by
`scripts/check_views.py`, LEF and Liberty committed in `views/` and held to
the rebuilt ones by sign-off), the integration notes
(`doc/integration.rst`), the full sign-off in both modes at the slow,
typical and fast corners, the faults of the project's own checks, and the
project's own scripts.

Open, and left out:

- The kit's extra DRC rules are not run (`[decks] extra_rules = false` in
  `signoff/msr.toml`), as a release run of over 10,000 cells leaves them
  out; on run 005 two of their six jobs had not finished after 70 minutes.
  The density rules are not checked either (`[decks] density` is unset):
  the block places filler cells only, and metal fill is left to the chip.
- The ECO stage repairs setup and hold on its own extraction; slew and
  capacitance misses on the routed wires are reported and left. In runs 010
  to 016 it had nothing to repair, so its repair path has not yet
  run on a real miss in a full run.

Known weaknesses:

- Margins are thin in three places: setup +0.099 ns at the slow corner, on
  the enable of the register file's response clock gate from
  `u_input/pix_valid`; clock insertion delay 2.656 ns against 2.7 ns,
  set by one late leaf of the `u_presum_gate` group to which every branch
  is balanced (run 014); and half-rate power 81.5% against 82% of full
  load, because the front-end root gate passes about twice as many clock
  edges per pixel at half rate (run 012). The half-rate excess sits in the
  RTL's clock-gate enables and was not changed after freeze.
- Three mutants survive that no port-level test can show: the core reset
  term of the front-end root gate's enable, which the units' own wake terms
  already cover; the pclk copy of the BIST ready, which always arrives
  before the eighth pclk edge; A_REN high on offset map writes, which only
  makes them write-through.
- The bench holds twelve runs, its limit, so the second seed of the reset
  run gave way to `+test=bist_reset`; the remaining reset run covers rst_n
  alone and with presetn. The `bist_reset` run cannot see A_BIST_EN and
  relies on the wrapper's assertions for the macro rule; its output check
  cannot fail, since no frame completes in that run, and it never combines
  presetn with the core resets.
- The EARLY_FRAME limit leaves 106 cycles between the 8,704-cycle settle
  gap and a frame that would be refused.
- The BIST ports' minimum input delay of 0 ns puts 392 macro BIST pins
  below their hold time before repair; the repair covers them with delay
  cells, and the constraint was not revisited.
- The antenna repair at global route put 9 diodes on a clock net of the
  free-running macro tap (run 012); their load was not measured apart.
- The Liberty models hold no shift-mode view, no recovery or removal arcs
  for the resets and no power data (`doc/integration.rst`, section 9).
- The routed layout picture of the run records shows cell names.
- A `SIGNOFF_FLAGS` value of two words on make's command line enters the
  stage hashes (make splits it), so such a call rebuilds every stage.

## Running

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the model's tests, `signoff run signoff/msr.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its checks (unconstrained endpoints, constraints that match nothing, macro
legality, unconnected supplies), `signoff run --early` on the placed
database and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis (ORFS), floorplan, power grid, placement |
| `make route`, `make eco`, `make gds` | the stages up to detailed routing, the setup and hold ECO on the routed database (it passes the database unchanged when both are met on its own extraction), fill and GDS |
| `make views` | the hand-off views in `build/msr/views/`: LEF abstract, final netlist, both modes' SDC, and SPEF and Liberty at the slow, typical and fast corners, checked by `scripts/check_views.py`; the LEF and Liberty are committed in `views/` |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/msr.toml` and the project's own scripts; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` holds it to the release bars and plants the layout faults (the command refuses both flags in one run). About 90 minutes at `THREADS=8` (runs 016 and 017: 40 minutes to the views, 24 of sign-off with `--record`, 40 of the release run with its layout faults, 10 of own scripts) |
| `make own-checks` | the project's own scripts on the final layout |
| `make scan-netlist` | the netlist of the scan database, which the scan shift check's fault test reads |
| `python3 model/gen_cases.py` | regenerates the testbench vectors in `tests/cases/` |

Stages keep a content hash beside each database and rerun only when their
inputs change. `BUILD` (default `build/`) and `THREADS` (default 4) may be
set on the command line; a run repeats exactly only at the same thread
count. `ROUTE_PASSES` bounds the router's passes (default 12) and, like any
other setting on the command line, enters the stage hashes. A run of record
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
| `tb/` | the top-level testbench `msr_tb` and behavioural cell models for own simulations |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | generated testbench vectors; `tests/faults/` bad inputs for the bench and the project's own checks |
| `constraints/` | one SDC per mode (`func`, `shift`) and their common part |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own sign-off scripts, the cell count and the layout pictures |
| `views/` | the released LEF abstract and Liberty models, generated by `make views` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and a record of each run that decided something |
