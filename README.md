# Embroidery-MSR

Embroidery-MSR is the microscan super-resolution assembler of a spaceborne
thermal imager. It corrects each raw pixel of four 64x64 detector subframes
with a per-pixel gain and offset, refines the offset map from the scene,
interleaves the four corrected subframes into one 128x128 frame and sharpens
it with a 5x5 Wiener kernel. The block is one flat level, `msr`, on IHP
SG13G2 at 103 MHz, with six 1024x64 SRAM macros, one deconvolution lane
(`LANES` = 1) and an APB4 register file.

![Floorplan by unit, run 043 (release 1.4)](runs/043_floorplan.png)

The macros sit in two rows of three, gain map and phase banks 0 and 1 to the
north, offset map and phase banks 2 and 3 to the south, with their pins
facing the band of logic between them. Pixels enter at the west edge, the
output stream leaves at the east edge, and APB, BIST, scan, clocks and resets
enter through the pin channel in the north row. The picture colours the
standard cells by unit; the routed layout with its fill is in the run
records.

## Status

**Release 1.4** is commit f9fe524, signed off: the layout of commit 273c2d3
and the views of commit b09d14f. It is a new run from its RTL, which mends
two faults of release 1.3:

- Each reset pin now passes a plain two-flop synchronizer (`msr_sync`),
  with no asynchronous clear, so the synchronized resets reach the macros'
  enables, the clock-gate enables and the APB acknowledge only at a timed
  edge. Before, the synchronizer's clear carried `rst_n` and `presetn`
  untimed to 18 macro pins, 67 gate enables and 653 registers.
  `scripts/reset_paths.tcl` (in `make ci` and the own scripts) fails on any
  untimed endpoint of either reset beyond its synchronizer.
- No output register loads in a cycle in which the lanes stop a frame, so
  `out_data` holds the last beat while `out_valid` is low. The testbench
  checks this in every run across a tag error, an EARLY_FRAME start,
  CTRL.EN falling and BIST entry on a frame being sent.

The new layout also needed a fix of the ECO stage, whose slew mending could
leave a net with two drivers (run 042), and the synchronous assertion needs
a longer core reset at power-up, so that the BIST sequencer is still held
when the APB reset's clear of `bist_go` reaches it (the specification,
section 8.3). What changed at the ports (the interface description,
sections 1 and 6, and the integration notes, section 5):

| Port behaviour | Release 1.3 | Release 1.4 |
|---|---|---|
| Core reset takes effect (`out_valid` low, transfers not yet acknowledged end with PSLVERR) | at the first `clk` edge after the fall | at C2, the second `clk` edge after the first edge that samples `rst_n` low |
| APB reset takes effect (PREADY low, `A_BIST_MEN` off) | at the first `pclk` edge after the fall | at P2, the second `pclk` edge after the first edge that samples `presetn` low; the BIST access at P2 is still taken |
| Minimum length of `presetn` | 4 `pclk` cycles | 6 `pclk` cycles |
| Minimum length of `rst_n` | 8 `clk` cycles | 8 `clk` cycles, and 24 at power-up with `presetn` falling no later |
| Release of either reset, first BIST access after `presetn` | as before | unchanged |
| `out_data` in a stop cycle | loaded with the dropped beat | holds the last beat |

The build was made in the project's own checkout beside the locked limits,
from an emptied build folder (`runs/042_release14.rst`). `make views
THREADS=8` rebuilt every stage, and the power check's simulation in the
views stage found that the ECO stage's slew mending had left one net with
two drivers (run 042). With the mending fixed (273c2d3) the ECO stage and
every later stage were built again, and the first sign-off of that layout
failed only on the four-state check at an 8-cycle core reset from power-up
(run 043), which gave the power-up rule. `make signoff THREADS=8
SIGNOFF_FLAGS=--record` at f9fe524 then found every stage up to date and
ends in **SIGNOFF PASS msr**: 31 checks passed (`lock` judged, `faults` 7
of 7), frozen, levels and record not applicable, and every own script
passed (run 044). Run 045 held the same build to the release bars
(`--release`) and ends in **SIGNOFF PASS msr**: 32 checks passed, `faults`
14 of 14 and `record` 20 of 20. Run 046, the whole deck (`make drc-deck`)
on the same GDS, found one marker, TM2.c, the chip's rule, as in release
1.3; `drc` is OPEN on it alone. Run 047 rebuilt every stage in a second
emptied build folder (66 minutes), and every database, the final DEF and
netlist and the seven views came out byte for byte the judged ones, the
GDS differing only in its header dates. The commits after f9fe524 add the run
records and documents, which no stage and no check reads but `record`'s
`runs/signoff.csv`, which run 044 left as f9fe524 holds it. Every figure
below comes from runs 043 to 046 on this layout.

The release's own targets are the two mends, with release 1.3's targets
kept for the rest, measured by sign-off, the own scripts,
`scripts/cell_count.tcl` and the flow's own logs:

| Figure | Release 1.3 (runs 036, 039 to 041) | Target of 1.4 | Release 1.4 (runs 043 to 046) |
|---|---|---|---|
| Reset paths beyond the synchronizers left untimed | 18 macro pins, 67 gate enables, 653 registers (its synthesized netlist) | none | **none** in either mode (`scripts/reset_paths.tcl`), met |
| `out_data` while `out_valid` is low | changes in a stop cycle | holds in every run | **holds** (bench, 16 of 16), met |
| DRC, run of record (the kit's main rules) | 0 markers | no marker | **0 markers**, met |
| DRC, whole deck | TM2.c only | TM2.c only, the chip's rule | **TM2.c only** (open as the chip's rule) |
| Setup, func, slow, final, fill's capacitance counted | +0.379 ns with grounded fill (+0.453 ns without) | at least +0.170 ns | **+0.607 ns** with grounded fill (+0.710 ns in sign-off without it), met |
| Hold, fast, final, both modes | +0.101 ns | at least +0.082 ns | **+0.100 ns** (+0.101 ns with grounded fill), met |
| Core clock skew and insertion delay, slow | 0.262 / 2.507 ns | at most 0.454 / 2.650 ns | **0.265 / 2.433 ns**, met |
| Full load, half rate and idle against full load | 13.75 mW, 80.2%, 12.1% | at most 14.36 mW, 80.4%, 15% | **13.65 mW, 80.2%, 12.1%**, met |
| Mutants, control mutants | 28 of 30, 20 of 20 | at least 26 of 30, 14 of 20 | **29 of 30, 19 of 20**, met |

The targets of the specification, against releases 1.2 and 1.3:

| Target (specification) | Limit | Release 1.2 (run 034) | Release 1.3 (runs 036 and 039) | Release 1.4 (runs 043 and 044) | Source |
|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 9.71 ns | setup +0.453 ns (func); shift +6.101 ns | setup +0.453 ns (func); shift +6.101 ns | setup +0.710 ns (func); shift +5.922 ns | sign-off `slack` |
| Hold, fast corner | 0 ns | +0.101 ns in both modes | +0.101 ns in both modes | +0.100 ns in both modes | sign-off `slack` |
| Core clock insertion delay, slow corner | 2.7 ns | 2.507 ns | 2.507 ns | 2.433 ns (macro `A_CLK` 2.186 to 2.279 ns) | `scripts/clock_tree.tcl` |
| Core clock skew, slow corner | 0.6 ns | 0.262 ns | 0.262 ns | 0.265 ns over 6,977 sinks, macro clock pins included | as above |
| Clock slew at register clock pins, typical corner | 150 ps | 73.6 ps | 73.6 ps | 87.6 ps (140.6 ps at the slow corner) | sign-off `clocks`; slow: `scripts/clock_tree.tcl` |
| Core flops behind clock gates | 90% | 98.4% | 98.4% | 98.4% (113 free-running of 6,971) | `scripts/gating_share.py` |
| Last beat after subframe 3's last pixel, one lane | 12,800 cycles | 12,440 cycles | 12,440 cycles | 12,440 cycles | sign-off `bench` |
| Idle and half load against full load, slow corner | 15%, 82% | 12.0%, 80.2% | 12.1%, 80.2% | 12.1%, 80.2% (full 13.65 mW) | `scripts/power.py` |
| Static IR drop per rail | 3% | 0.045% | 0.039% | 0.041% (0.45 mV) | sign-off `ir` |
| Die area (outline goal of RTL freeze) | 4,255,786 um2 | 4,255,786 um2 | 4,255,786 um2 | 4,255,786 um2 | sign-off `goals` |
| Utilization, cells and macros over the core | 53% at the start | 58.4% placed, 61.1% final | 58.4% placed, 61.1% final | 58.4% placed, 61.1% final | `scripts/utilization.tcl` |
| Planned size | 31,000 placed cells | 52,114 | 52,114 | 51,856 placed cells, of which 36,067 logic and 9,917 repair buffers, and 219,147 filler cells beside them | `scripts/cell_count.tcl`, sign-off `size` |
| DRC of the run of record (the kit's main rules), LVS, routing, antennas | no marker | 0 markers, LVS pass | 0 markers, LVS pass, 0 router violations, 0 antenna nets | 0 markers, LVS pass, 0 router violations, 0 antenna nets | sign-off |
| DRC, whole deck (main, extra and density rules) | no marker | not run | TM2.c only, the chip's rule (open) | TM2.c only, the chip's rule (open; run 046) | `make drc-deck` |
| Equivalence, structure, crossings | pass | pass | pass | pass | sign-off |
| Line and branch coverage | 90% | 98.2%, 98.9% | 98.2%, 98.9% | 98.2% lines, 98.9% branches | sign-off `coverage` |
| Mutants caught | 85% | 93% (28 of 30) | 93% (28 of 30) | 97% (29 of 30; control 19 of 20) | sign-off `mutants` |

**Release 1.3** stays buildable at commit 1d8f921 (runs 036 to 041,
`runs/036_release13.rst`, `runs/039_release13_signoff.rst`). Nothing of
release 1.3 is patched into this layout, so no ECO script or patch of it
stands apart in the tree. **Release 1.2** stays buildable at commit d2d880c
(runs 033 to 035, `runs/034_release12.rst`), **release 1.1** at commit
9a01d7a (`runs/023_release11.rst`) and **release 1.0** at commit dfebea0
(`runs/016_release.rst`). The testbench of each signed it off with SIGNOFF
PASS at the release bars. RTL freeze of 1.0 was declared at
5f3463d and of 1.1 at 09c0bcf (RTL of a6d783c). The outline follows from
the freeze of 1.0 (a core of 2,580.00 x 1,614.06 um, a die of 2,600.16 x
1,636.74 um = 4,255,786 um2, 323 north pins in 388 slots of a 186.56 um
channel; the specification, section 10.1).

Closed: the specification, the reference model and the testbench; the RTL
at full size, its freeze for 1.1 and the reset change of 1.4, each with the
design review of the change (`doc/design_review.rst`, sections 5 and 6); the
floorplan with the line buffer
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
- Two findings of the review of the reset change are left as they are
  (`doc/design_review.rst`, section 6, cases 7 and 10): the port table
  gives the reset pins the north edge's 18 ns budget, and at BIST exit the
  read presented at the edge before X0 returns no data, which the interface
  description's BIST table does not say.

Known weaknesses:

- The fill's capacitance is not in sign-off's timing, because the
  extractor skips fill shapes. Its cost is bounded by
  `scripts/fill_cost.tcl` with the fill as grounded wires; floating fill
  costs less, but by how much was not measured. The keep-out guards the
  worst path to each endpoint only (192 nets of 8 paths), and the lane's
  products lose up to 0.347 ns to grounded fill beyond it.
- The Metal4 density's lowest 800 um window is 25.6% against the kit's
  25%, and Metal2's whole-block figure 36.2% against 35%: a layout change
  in the band can bring a density marker.
- The decap cells leak far more at the fast corner: the timing models give
  the block 320 uW of leakage at the fast corner against 115 uW at the slow
  one, most of it the decap cells' by the kit's cell figures.
- The global-route estimate reads some paths better than the routed wires
  (the correlation tables of runs 030 and 034), after the fit of the layer
  capacitance. The global-route stage covers it with a setup margin of
  0.9 ns, a figure measured on run 028. The fitted capacitances and the
  clock wire estimate come from run 023's extraction and are not refitted
  by the flow.
- Repeaters every 600 um leave longer wires, which took 364 antenna diodes.
  The ECO stage's slew mending has run on one net in each release layout;
  on this one the report named both the net's driver and a load, the case
  that left two drivers before the fix (run 042).
- The five `read_pending` registers on the leaf tap take delay buffers,
  which run in idle; the leaf tap's far-load chains to the macros remain.
- The ECO stage's latency balance added no buffer in runs 028 to 043, since
  the routed skew was already below its goal; it has run only on run 023's
  routed database (run 027b).
- The stepped front end holds up to five pixels through a pause of up to 16
  cycles before it pushes them out, so at pixel rates below one in 16
  cycles a pixel costs extra step-root edges, and the bank writes and the
  row interlock come up to 16 cycles later than in release 1.0. The
  testbench's slow, pause and random runs pass.
- Two mutants survive that no port-level test can show: A_REN high on
  offset map writes, which only makes them write-through, and
  `frame_abort` inverted in the corrector's `step_wake`, which only opens
  the step root in cycles without a step (the updater's own `step_wake`
  still opens it on an abort, and every register behind the root has its
  own enable), so it costs power alone.
- The bench holds twelve runs, its limit. The `bist_reset` run cannot see
  A_BIST_EN and relies on the wrapper's assertions for the macro rule, its
  output check cannot fail, since no frame completes in that run, and it
  never combines presetn with the core resets. No run applies an APB reset
  during BIST (A_BIST_MEN off at P2, the zero reads, the edge from which
  accesses resume), and none ends a BIST session before it is active.
- The bench checks a stop of a frame being sent as no beat more than 200
  cycles after the abort, not at the interface description's bounds (two
  cycles after the stopping pixel, the end of the CTRL write, 40 ns after
  E0 for BIST).
- The reset edges are seen in RTL simulation only with C0 and P0 at the
  first edge after the fall, and the 6-cycle minimum of `presetn` and the
  24-cycle power-up length of `rst_n` rest on the derivations of the
  specification, section 6.2: the bench passes with `presetn` pulses of 2
  cycles, and the four-state check, in its one clock phase, fails with an
  8-cycle `rst_n` at power-up and passes with 16, 20 and 24.
- The EARLY_FRAME limit leaves 106 cycles between the 8,704-cycle settle
  gap and a frame that would be refused.
- The BIST ports' minimum input delay of 0 ns puts the macro BIST pins
  below their hold time before repair; the repair covers them with delay
  cells, and the constraint was not revisited. The block's own constraints
  bound `bist_en` to one `clk` period, tighter than the `pclk` budget that
  the models give the chip.
- The written SDCs in the views carry the block's own constraints, not the
  models' view-only constraints of the reset pins and `bist_en`.
- `make views` takes about 20 minutes, of which the power simulations take
  most, and `make signoff` runs the power check's simulation again.

## Running

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the test of the stage hashes' settings, the model's tests, `signoff run signoff/msr.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its checks (unconstrained endpoints, constraints that match nothing, macro
legality, unconnected supplies), the floorplan check, the reset path check
(`scripts/reset_paths.tcl`) on the placed database and `signoff run --early`
on it. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis (ORFS), floorplan, power grid, placement |
| `make route`, `make eco`, `make fill`, `make gds` | the stages up to detailed routing, the setup and hold ECO on the routed database (it passes the database unchanged when both are met on its own extraction), filler cells and metal fill, and GDS |
| `make views` | the hand-off views in `build/msr/views/`: LEF abstract, final netlist, both modes' SDC, SPEF at the slow, typical and fast corners, and Liberty in both modes at those corners with power data from simulations of the final netlist, checked by `scripts/check_views.py`; the LEF and Liberty are committed in `views/` (19 minutes in run 043) |
| `make abstract-trial` | the committed LEF and Liberty routed, fed from TopMetal2 and timed in a top of their own (`ABSTRACT_VIEWS` names another folder) |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/msr.toml` and the project's own scripts; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` holds it to the release bars and plants the layout faults (the command refuses both flags in one run). Runs 042 and 043: 67 minutes of stage time to the views at `THREADS=8`; run 044: 44 minutes of sign-off with `--record`, beside the release bars, and 20 of own scripts |
| `make drc-deck` | the kit's whole DRC deck, its main, extra and density rules, on the final GDS (`signoff/msr_extra.toml`, the `drc` check alone; output in `DECK_OUT`, default `build/signoff/msr_extra`; run 046: 51 minutes) |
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
| `tb/` | the top-level testbench `msr_tb`, its pending list (the project's one pending list, with the whole deck's TopMetal2 density row) and behavioural cell models for own simulations |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | generated testbench vectors; `tests/faults/` bad inputs for the bench and the project's own checks; `tests/make/` the test of the stage hashes' settings |
| `constraints/` | one SDC per mode (`func`, `shift`) and their common part |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own sign-off scripts, the cell count and the layout pictures |
| `views/` | the released LEF abstract and Liberty models, generated by `make views` |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and a record of each run that decided something |
