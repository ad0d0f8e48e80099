# Embroidery-MSR

Embroidery-MSR is the microscan super-resolution assembler of a spaceborne
thermal imager. It corrects each raw pixel of four 64x64 detector subframes
with a per-pixel gain and offset, refines the offset map from the scene,
interleaves the four corrected subframes into one 128x128 frame and sharpens
it with a 5x5 Wiener kernel. The block is one flat level, `msr`, on IHP
SG13G2 at 103 MHz, with six 1024x64 SRAM macros, one deconvolution lane
(`LANES` = 1) and an APB4 register file.

![Floorplan by unit, run 049 (release 1.5)](runs/049_floorplan.png)

The macros sit in two rows of three, gain map and phase banks 0 and 1 to the
north, offset map and phase banks 2 and 3 to the south, with their pins
facing the band of logic between them. Pixels enter at the west edge, the
output stream leaves at the east edge, and APB, BIST, scan, clocks and resets
enter through the pin channel in the north row. The picture colours the
standard cells by unit; the routed layout with its fill is in the run
records.

## Status

**Release 1.5** is commit 850d0a5, signed off: the layout of commit 2f99661
and the views of commit 0660a2d. It is release 1.4's RTL, constraints,
outline and pins, with a protection diode of its own at every SRAM input and
at every cell input that the SRAM outputs drive (the specification, section
10.7). Release 1.4's layout passed sign-off's `antenna` check, which runs
`check_antennas` on the routed wires, but in its GDS 16 SRAM inputs, a hold
buffer and a flop were at or over the kit's cumulative antenna ratio of 200,
up to 249, once the metal and gates inside the macros count and each layer
counts only until a diffusion joins the gate on it (run 048). A macro
input's gate lies behind the macro's own wire and the halo's Metal2, and a
driver protects it only from the layer on which the route joins the driver.

- `flow/diodes.tcl` places 2,100 `sg13g2_antennanp` at the global-route
  stage, one in front of each of the 1,716 SRAM inputs just outside the
  halo and one beside each of the 384 cell inputs on the read data, and the
  later repairs add one wherever a load moved to a new net
  (`runs/049_diodes.png` shows those in front of the gain map's address
  pins).
- `scripts/antenna_joined.py`, a new own check, runs the kit's antenna deck
  on the final GDS with the macros' metal and gates, each layer's ratio
  counted only until a diffusion joins the gate through it, and every gate
  held to the limits without diode. It fails on release 1.4's layout
  (run 048) and passes on this one (runs 049 and 050). `make
  antenna-cases`, in `make ci`, and the sign-off fault
  `tests/faults/own_antenna_joined.patch` show it failing on a small layout
  whose diode reaches an SRAM input's wire only through Metal3, which the
  kit's own deck passes.
- Sign-off's `antenna` check cannot see these gates, so `tb/pending` holds a
  `tool:` row for it (key `own:antenna`, outside the sign-off command's
  checks), with `scripts/antenna_joined.py` standing in.

Nothing changed at the ports, in the constraints or in the LEF abstract;
the Liberty models were written again from the new layout. Release 1.4
changed the ports against release 1.3 as below (the interface description,
sections 1 and 6, and the integration notes, section 5):

| Port behaviour | Release 1.3 | Release 1.4 and later |
|---|---|---|
| Core reset takes effect (`out_valid` low, transfers not yet acknowledged end with PSLVERR) | at the first `clk` edge after the fall | at C2, the second `clk` edge after the first edge that samples `rst_n` low |
| APB reset takes effect (PREADY low, `A_BIST_MEN` off) | at the first `pclk` edge after the fall | at P2, the second `pclk` edge after the first edge that samples `presetn` low; the BIST access at P2 is still taken |
| Minimum length of `presetn` | 4 `pclk` cycles | 6 `pclk` cycles |
| Minimum length of `rst_n` | 8 `clk` cycles | 8 `clk` cycles, and 24 at power-up with `presetn` falling no later |
| Release of either reset, first BIST access after `presetn` | as before | unchanged |
| `out_data` in a stop cycle | loaded with the dropped beat | holds the last beat |

The build was made on a new machine from an emptied build folder
(`runs/048_release15.rst`). `make gds THREADS=8` and `make views THREADS=8`
built every stage in the project's own checkout at 2f99661 (run 049), and
`antenna_joined.py` found no marker on its GDS. `make signoff THREADS=8
SIGNOFF_FLAGS=--record` at 0660a2d found every stage up to date and ends in
**SIGNOFF PASS msr**: 31 checks passed (`lock` judged, `faults` 8 of 8),
frozen, levels and record not applicable, and every own script passed,
`antenna_joined` among them (run 050). Run 051 held the same build to the
release bars (`--release`) and ends in **SIGNOFF PASS msr**: 32 checks
passed, `faults` 15 of 15 and `record` 20 of 20. Run 052, the whole deck
(`make drc-deck`) on the same GDS, found one marker, TM2.c, the chip's rule,
as in release 1.4; `drc` is OPEN on it alone. The commits after 850d0a5 add
the run records and documents, which no stage and no check reads. Every
figure of release 1.5 below comes from runs 049 to 052 on this layout.

The release's own target is the joined-layer antenna count, with release
1.4's targets kept for the rest, measured by sign-off, the own scripts,
`scripts/cell_count.tcl` and the flow's own logs:

| Figure | Release 1.4 (runs 043 to 046, 048) | Target of 1.5 | Release 1.5 (runs 049 to 052) |
|---|---|---|---|
| Gates over the kit's antenna ratios, each layer counted until a diffusion joins, macros included | 18 (16 SRAM inputs, up to 249; run 048) | none | **none** (`scripts/antenna_joined.py`), met |
| Sign-off `antenna` (`check_antennas`) | 0 nets | 0 nets | **0 nets**, met |
| DRC, run of record (the kit's main rules) | 0 markers | no marker | **0 markers**, met |
| DRC, whole deck | TM2.c only | TM2.c only, the chip's rule | **TM2.c only** (open as the chip's rule; run 052) |
| Setup, func, slow, final, fill's capacitance counted | +0.607 ns with grounded fill (+0.710 ns without) | at least +0.170 ns | **+0.355 ns** with grounded fill (+0.381 ns in sign-off without it), met |
| Hold, fast, final, both modes | +0.100 ns | at least +0.082 ns | **+0.101 ns** (+0.099 ns with grounded fill), met |
| Core clock skew and insertion delay, slow | 0.265 / 2.433 ns | at most 0.454 / 2.650 ns | **0.259 / 2.449 ns**, met |
| Full load, half rate and idle against full load | 13.65 mW, 80.2%, 12.1% | at most 14.36 mW, 80.4%, 15% | **13.67 mW, 80.2%, 12.1%**, met |
| Mutants, control mutants | 29 of 30, 19 of 20 | at least 26 of 30, 14 of 20 | **29 of 30, 19 of 20**, met |

The targets of the specification, against releases 1.3 and 1.4:

| Target (specification) | Limit | Release 1.3 (runs 036 and 039) | Release 1.4 (runs 043 and 044) | Release 1.5 (runs 049 and 050) | Source |
|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 9.71 ns | setup +0.453 ns (func); shift +6.101 ns | setup +0.710 ns (func); shift +5.922 ns | setup +0.381 ns (func); shift +5.774 ns | sign-off `slack` |
| Hold, fast corner | 0 ns | +0.101 ns in both modes | +0.100 ns in both modes | +0.101 ns in both modes | sign-off `slack` |
| Core clock insertion delay, slow corner | 2.7 ns | 2.507 ns | 2.433 ns | 2.449 ns (macro `A_CLK` 2.206 to 2.359 ns) | `scripts/clock_tree.tcl` |
| Core clock skew, slow corner | 0.6 ns | 0.262 ns | 0.265 ns | 0.259 ns over 6,977 sinks, macro clock pins included | as above |
| Clock slew at register clock pins, typical corner | 150 ps | 73.6 ps | 87.6 ps | 79.3 ps (127.1 ps at the slow corner) | sign-off `clocks`; slow: `scripts/clock_tree.tcl` |
| Core flops behind clock gates | 90% | 98.4% | 98.4% | 98.4% (113 free-running of 6,971) | `scripts/gating_share.py` |
| Last beat after subframe 3's last pixel, one lane | 12,800 cycles | 12,440 cycles | 12,440 cycles | 12,440 cycles | sign-off `bench` |
| Idle and half load against full load, slow corner | 15%, 82% | 12.1%, 80.2% | 12.1%, 80.2% | 12.1%, 80.2% (full 13.67 mW) | `scripts/power.py` |
| Static IR drop per rail | 3% | 0.039% | 0.041% | 0.044% (0.47 mV) | sign-off `ir` |
| Die area (outline goal of RTL freeze) | 4,255,786 um2 | 4,255,786 um2 | 4,255,786 um2 | 4,255,786 um2 | sign-off `goals` |
| Utilization, cells and macros over the core | 53% at the start | 58.4% placed, 61.1% final | 58.4% placed, 61.1% final | 58.4% placed, 61.3% final | `scripts/utilization.tcl` |
| Planned size | 31,000 placed cells | 52,114 | 51,856 | 53,904 placed cells, of which 36,067 logic, 9,917 repair buffers and 2,396 antenna diodes, and 217,737 filler cells beside them | `scripts/cell_count.tcl`, sign-off `size` |
| DRC of the run of record (the kit's main rules), LVS, routing, antennas | no marker | 0 markers, LVS pass, 0 router violations, 0 antenna nets | 0 markers, LVS pass, 0 router violations, 0 antenna nets | 0 markers, LVS pass, 0 router violations, 0 antenna nets | sign-off |
| Antenna ratios in the GDS, macros included, each layer until joined | kit's limits | not run | 18 gates over (run 048) | none | `scripts/antenna_joined.py` |
| DRC, whole deck (main, extra and density rules) | no marker | TM2.c only, the chip's rule (open) | TM2.c only, the chip's rule (open; run 046) | TM2.c only, the chip's rule (open; run 052) | `make drc-deck` |
| Equivalence, structure, crossings | pass | pass | pass | pass | sign-off |
| Line and branch coverage | 90% | 98.2%, 98.9% | 98.2%, 98.9% | 98.2% lines, 98.9% branches | sign-off `coverage` |
| Mutants caught | 85% | 93% (28 of 30) | 97% (29 of 30; control 19 of 20) | 97% (29 of 30; control 19 of 20) | sign-off `mutants` |

**Release 1.4** stays buildable at commit f9fe524 (runs 042 to 047,
`runs/042_release14.rst`) and **release 1.3** at commit 1d8f921 (runs 036
to 041, `runs/036_release13.rst`, `runs/039_release13_signoff.rst`).
Nothing of an earlier release is patched into this layout, so no ECO script
or patch of one stands apart in the tree. **Release 1.2** stays buildable at commit d2d880c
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
global and detailed routing, the diodes at the macros and antenna repair,
the antenna ratios in the GDS with the macros' own metal, the ECO stage, filler cells and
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
- Sign-off's `antenna` check runs `check_antennas`, which does not see
  the metal and gates inside the SRAM macros and passed release 1.4's
  layout with SRAM inputs up to 249 against 200. `tb/pending` lists it as
  a `tool:` row (key `own:antenna`), and `scripts/antenna_joined.py`, in
  the own scripts of every sign-off, stands in.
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
  worst path to each endpoint only (218 nets of 11 paths), and the lane's
  products lose up to 0.161 ns to grounded fill beyond it.
- The Metal4 density's lowest 800 um window is 25.1% against the kit's
  25%, and Metal2's whole-block figure 36.0% against 35%: a layout change
  in the band can bring a density marker.
- The decap cells leak far more at the fast corner: the timing models give
  the block 318 uW of leakage at the fast corner against 115 uW at the slow
  one, most of it the decap cells' by the kit's cell figures.
- The global-route estimate reads some paths better than the routed wires
  (the correlation tables of runs 030 and 034), after the fit of the layer
  capacitance. The global-route stage covers it with a setup margin of
  0.9 ns, a figure measured on run 028. The fitted capacitances and the
  clock wire estimate come from run 023's extraction and are not refitted
  by the flow.
- The diodes at the macros are placed by rule, but every other net's
  protection rests on `check_antennas` and `repair_antennas` on the routed
  wires, which passed a hold buffer at 200 and a flop at 202 of the
  joined-layer count on release 1.4's layout, neither beside a macro (run
  048). This layout has no such gate, and `scripts/antenna_joined.py`
  judges every release, but a new route can bring one.
- The joined-layer count is a change of the kit's deck made at run time,
  not a deck the kit ships; a new kit whose deck moved the changed lines
  stops the check.
- Repeaters every 600 um leave longer wires; `repair_antennas` adds 285
  diodes beside the 2,107 at the macros. The ECO stage's slew mending ran
  on one net in release 1.4's layout and on four in this one; in run 042
  the report named both a net's driver and a load, the case that left two
  drivers before the fix.
- The worst setup path, +0.381 ns, has an `sg13g2_a221oi_1` in the lanes
  driving 98 fF with a 1.95 ns slew. It lies above the ECO stage's setup
  margin of 0.35 ns, so the stage leaves it; release 1.4's worst path had
  +0.710 ns, and why this path came out slower on the new routes was not
  traced.
- The five `read_pending` registers on the leaf tap take delay buffers,
  which run in idle; the leaf tap's far-load chains to the macros remain.
- The ECO stage's latency balance added no buffer in runs 028 to 049, since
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
lock,design,bench,coverage,mutants`, `make antenna-cases`, the flow through global placement with
its checks (unconstrained endpoints, constraints that match nothing, macro
legality, unconnected supplies), the floorplan check, the reset path check
(`scripts/reset_paths.tcl`) on the placed database and `signoff run --early`
on it. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis (ORFS), floorplan, power grid, placement |
| `make route`, `make eco`, `make fill`, `make gds` | the stages up to detailed routing, the setup and hold ECO on the routed database (it passes the database unchanged when both are met on its own extraction), filler cells and metal fill, and GDS |
| `make views` | the hand-off views in `build/msr/views/`: LEF abstract, final netlist, both modes' SDC, SPEF at the slow, typical and fast corners, and Liberty in both modes at those corners with power data from simulations of the final netlist, checked by `scripts/check_views.py`; the LEF and Liberty are committed in `views/` (17 minutes in run 049) |
| `make abstract-trial` | the committed LEF and Liberty routed, fed from TopMetal2 and timed in a top of their own (`ABSTRACT_VIEWS` names another folder) |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/msr.toml` and the project's own scripts; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` holds it to the release bars and plants the layout faults (the command refuses both flags in one run). Run 049: 57 minutes of stage time to the views at `THREADS=8`; run 050: 38 minutes of sign-off with `--record`, beside the whole deck, and 35 of own scripts, of which `antenna_joined` took 21; run 051, the release bars: 50 minutes |
| `make drc-deck` | the kit's whole DRC deck, its main, extra and density rules, on the final GDS (`signoff/msr_extra.toml`, the `drc` check alone; output in `DECK_OUT`, default `build/signoff/msr_extra`; run 052: 48 minutes) |
| `make own-checks` | the project's own scripts on the final layout |
| `make antenna-cases` | `scripts/antenna_joined.py` on the three small layouts of `tests/antenna/cases.py`, side by side: two must fail and one must pass (under a minute) |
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
