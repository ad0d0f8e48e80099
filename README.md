# Embroidery-MSR

Embroidery-MSR is the microscan super-resolution assembler of a spaceborne
thermal imager. It corrects each raw pixel of four 64x64 detector subframes
with a per-pixel gain and offset, refines the offset map from the scene,
interleaves the four corrected subframes into one 128x128 frame and sharpens
it with a 5x5 Wiener kernel. The block is one flat level, `msr`, on IHP
SG13G2 at 103 MHz, with six 1024x64 SRAM macros, one deconvolution lane
(`LANES` = 1) and an APB4 register file.

![Floorplan by unit, run 034 (release 1.2)](runs/034_floorplan.png)

The macros sit in two rows of three, gain map and phase banks 0 and 1 to the
north, offset map and phase banks 2 and 3 to the south, with their pins
facing the band of logic between them. Pixels enter at the west edge, the
output stream leaves at the east edge, and APB, BIST, scan, clocks and resets
enter through the pin channel in the north row. The picture colours the
standard cells by unit; the routed layout is in the run records.

## Status

**Release 1.2** is the layout of commit d2d880c: the frozen RTL of release
1.1 (commit a6d783c) with the flow of d2d880c. It changes no RTL and keeps
the outline, and works on the closure of the layout. In release 1.1 the
line buffer's read ports lost 1.5 ns between the global routes and the
routed wires, so setup rested on the ECO stage, the clock balance carried
fixed corrections, and 29% of the placed cells were repair buffers. The
causes were found first (runs 025 to 027): the global-route estimate read
Metal5 at half its extracted capacitance, the clock wire estimate carried
the platform's Metal2-like resistance where the long clock wires route on
Metal4 and Metal5, the placer spread the line buffer over 1,600 x 440 um,
and every repair split wires at 300 um. Release 1.2 fences the line buffer
over the offset map for global placement, fits both estimates to the
extraction, repeats wires every 600 um, repairs setup at global route up to
0.9 ns (the correlation gap that remains), copies a leaf buffer at far
registers, gives each macro input pin a buffer where its slew would run
high, and balances the clock again on the routed extraction in the ECO
stage (the specification, sections 6.5, 10.5 and 11.3).

Release 1.2's first layout (commit 1fe1a25, run 030) met every target but
the half rate, 80.6% against 80.4%: its idle power had risen by 0.18 mW in
the clock network that runs in idle. Run 032 traced that network by tap
(`scripts/idle_clock.tcl`): a tree for the free-running registers nearer a
macro than the hub ran to all six macros beside the leaf tap's and took 17
input registers from the west end of the band, the leaf tap's sparse gates
got far-load repeater chains, and the pclk registers took 10 or 11 delay
buffers in each of their 13 leaf groups. The layout of record hangs the
macro wrappers' free-running registers beside their macros' gates on the
leaf tap, each delayed at its own pin, and gives the pclk registers a tap
of their own with their shared delay ahead of their tree (specification,
sections 6.5 and 13.1). That network draws 1.08 mW in idle against 1.35 mW.
A spine from the hub to the macros was judged at the clock tree stage as
well and not kept: it saved 0.01 mW more in idle and cost 0.11 ns of
insertion and 229 delay buffers (run 032d). The ECO stage now also mends a
slew miss at its driver (specification, section 11.3), since the first
build of this layout (run 033) failed sign-off's electrical check on one
macro data pin.

Its build was made in the project's own checkout beside the locked limits
and the locked testbench, with the build folder emptied first. Run 033
rebuilt every stage with `make views THREADS=8` (67 minutes) with the flow
of 8b06ed0; its sign-off failed the electrical check on
`u_phase0/u_macro/A_DIN[28]` (0.779 ns against 0.595 ns, 415 um of wire
from an `sg13g2_buf_2`), and was stopped. The ECO stage's slew mending was
added (d2d880c), and run 034 rebuilt the ECO stage onward on the same build
(22 minutes, every earlier stage up to date by its content hash). The views
were committed (579c5f3), and `make signoff THREADS=8
SIGNOFF_FLAGS=--record` found every stage up to date and judged that build.
Run 034 ends in **SIGNOFF PASS msr** (31 checks passed, `lock` and the RTL
`faults` judged, frozen, levels and record not applicable), and every own
script passed. Run 035, the release run on the same build (`--release`,
nothing open, the five layout faults planted as well, 52 minutes), ends in
**SIGNOFF PASS msr** with 32 checks passed, `faults` 9 of 9 and `record` 20
of 20, and frozen and levels not applicable.
`tb/pending` is empty. The commits after d2d880c add the views, the
recorded figures and documents, none of which a stage reads. Every figure
below comes from run 034 unless the table says otherwise
(`runs/034_release12.rst`).

**Release 1.1** stays buildable at commit 9a01d7a (`runs/023_release11.rst`)
and **release 1.0** at commit dfebea0 (`runs/016_release.rst`); the locked
testbench of 1.1 signed off both. RTL freeze of 1.0 was declared at 5f3463d
and of 1.1 at 09c0bcf (RTL of a6d783c). The outline follows from the freeze
of 1.0 (a core of 2,580.00 x 1,614.06 um, a die of 2,600.16 x 1,636.74 um =
4,255,786 um2, 323 north pins in 388 slots of a 186.56 um channel; the
specification, section 10.1). The frozen RTL of 1.1 starts at 55.4% on it,
and it is kept because the die area is locked and the chip holds the
block's abstract.

The release's own targets, measured as in run 023 (sign-off, the own
scripts, `scripts/cell_count.tcl`, `scripts/repair_buffers.tcl` and the
flow's own logs):

| Figure | Release 1.1 (run 023) | Target of 1.2 | First layout of 1.2 (run 030) | Release 1.2 (run 034) |
|---|---|---|---|---|
| Setup, func, slow, routed, before the ECO stage | -0.389 ns | at least -0.10 ns | +0.148 ns | **-0.067 ns**, met |
| Setup, func, slow, final (sign-off) | +0.170 ns | at least +0.170 ns | +0.336 ns | **+0.453 ns**, met |
| Hold, fast, final, both modes (sign-off) | +0.082 ns | at least +0.082 ns | +0.098 ns | **+0.101 ns**, met |
| Core clock skew, slow | 0.470 ns | at most 0.454 ns | 0.256 ns | **0.262 ns**, met |
| Core clock insertion delay, slow | 2.650 ns | at most 2.650 ns | 2.494 ns | **2.507 ns**, met |
| Clock slew at register pins, typical (sign-off `clocks`) | 133.7 ps | at most 120 ps | 118.6 ps | **73.6 ps**, met; 115.8 ps at the slow corner |
| Repair buffers | 17,506 | at most 14,429 | 9,848 | **9,851**, met |
| Full-load standard-cell power, slow | 14.36 mW | at most 14.36 mW | 14.00 mW | **13.73 mW**, met |
| Half rate against full load | 80.4% | at most 80.4% | 80.6% | **80.2%**, met |
| Idle against full load | 12.1% | at most 15% | 13.7% | **12.0%**, met |

Every target of release 1.2 is met. The routed setup before the ECO stage
is within its target but below run 030's: the worst endpoint is now the
register file's read data (`u_regfile/core_rdata[31]`), which the routed
wires read 0.53 ns below the global-route estimate. Release 1.1's own
half-rate target of 80% stays a listed miss (80.2%); with idle at 12.0%,
equal cost per pixel would give 78.7%.

The targets of the specification, against releases 1.0 and 1.1:

| Target (specification) | Limit | Release 1.0 (run 016) | Release 1.1 (run 023) | Release 1.2 (run 034) | Source |
|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 9.71 ns | setup +0.099 ns | setup +0.170 ns | setup +0.453 ns (func, slow); shift +6.101 ns | sign-off `slack` |
| Hold, fast corner | 0 ns | +0.064 ns | +0.082 ns | +0.101 ns in both modes | sign-off `slack` |
| Core clock insertion delay, slow corner | 2.7 ns | 2.656 ns | 2.650 ns | 2.507 ns (macro `A_CLK` 2.290 to 2.357 ns) | `scripts/clock_tree.tcl` |
| Core clock skew, slow corner | 0.6 ns | 0.454 ns | 0.470 ns | 0.262 ns over 6,977 sinks, macro clock pins included | as above |
| Clock slew at register clock pins, typical corner | 150 ps | 105.5 ps | 133.7 ps | 73.6 ps | sign-off `clocks` |
| Core flops behind clock gates | 90% | 98.4% | 98.4% | 98.4% (113 free-running of 6,971) | `scripts/gating_share.py` |
| Last beat after subframe 3's last pixel, one lane | 12,800 cycles | 12,440 cycles | 12,440 cycles | 12,440 cycles | sign-off `bench` |
| Idle and half load against full load, slow corner | 15%, 82% | 9.3%, 81.5% | 12.1%, 80.4% | 12.0%, 80.2% (full 13.73 mW) | `scripts/power.py` |
| Static IR drop per rail | 3% | 0.071% VSS, 0.046% VDD | 0.060% VSS, 0.065% VDD | 0.045% (0.49 mV), grid fed over all TopMetal1 pin shapes | sign-off `ir` |
| Die area (outline goal of RTL freeze) | 4,255,786 um2 | 4,255,786 um2 | 4,255,786 um2 | 4,255,786 um2 | sign-off `goals` |
| Utilization, cells and macros over the core | 53% at the start | 57.4% placed, 60.8% final | 60.1% placed, 63.8% final | 58.4% placed, 61.1% final | `scripts/utilization.tcl` |
| Planned size | 31,000 placed cells | 48,081 | 59,551 | 52,114 placed cells, of which 36,158 logic and 9,851 repair buffers (the specification, section 12) | `scripts/cell_count.tcl`, sign-off `size` |
| DRC, LVS, routing, antennas | no marker | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers (kit's main rules), LVS pass, 0 router violations, 0 antenna nets | sign-off |
| Equivalence, structure, crossings | pass | pass | pass | pass (545 crossings) | sign-off |
| Line and branch coverage | 90% | 98.1%, 98.7% | 98.2%, 98.9% | 98.2% lines, 98.9% branches | sign-off `coverage` |
| Mutants caught | 85% | 90% (27 of 30) | 93% (28 of 30) | 93% (28 of 30; control 20 of 20) | sign-off `mutants` |

Closed: the specification, the reference model and the locked testbench; the
RTL at full size and its freeze for 1.1 with the design review of the change
(`doc/design_review.rst`, section 5); the floorplan with the line buffer
fence, power grid, placement, scan (eight chains, shift simulated through
every chain), the clock tree with its balance on the routed extraction,
global and detailed routing, antenna repair, the ECO stage, fill, GDS, the
hand-off views (`make views`, checked by `scripts/check_views.py`, LEF and
Liberty committed in `views/` and held to the rebuilt ones by sign-off),
the integration notes (`doc/integration.rst`), the full sign-off in both
modes at the slow, typical and fast corners, the faults of the project's
own checks, and the project's own scripts. The antenna diode that release
1.1 had on a clock net is gone: run 034 has none of its 431 diodes on a
clock net, and run 026 measured the old one at 0.6 to 1.0 ps of slew and
delay.

Open, and left out:

- Release 1.1's own half-rate target of 80% is missed at 80.2%, as above;
  the specification's limit is 82%.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false` in
  `signoff/msr.toml`), as a release run of over 10,000 cells leaves them
  out; on run 005 two of their six jobs had not finished after 70 minutes.
  The density rules are not checked either (`[decks] density` is unset):
  the block places filler cells only, and metal fill is left to the chip.

Known weaknesses:

- The global-route estimate still reads some paths 0.4 to 1.0 ns better
  than the routed wires (the read ports' taps, the register file's read
  data, the lane's pre-add; the correlation tables of runs 030 and 034),
  after the fit of
  the layer capacitance. The global-route stage covers it with a setup
  margin of 0.9 ns, a figure measured on run 028, not an estimate of its
  own. The fitted capacitances and the clock wire estimate come from run
  023's extraction and are not refitted by the flow.
- Repeaters every 600 um leave longer wires, which took 431 antenna diodes
  (110 in release 1.1), and the macro input pins need a buffer of their own
  (104 in run 034) where their routed slew would exceed the limit. Even so, one macro
  data pin missed its slew limit on the routed wires of run 033, and the
  ECO stage's slew mending has run on that one miss only; a miss driven by
  a cell other than a buffer has not occurred.
- The routed setup before the ECO stage, -0.067 ns in run 034, is 0.033 ns
  inside the release's target, and rests on the global-route estimate of
  the register file's read data, which the routed wires read 0.53 ns lower.
- The five `read_pending` registers on the leaf tap take 40 delay buffers,
  which run in idle; the leaf tap's far-load chains to the macros remain.
- The ECO stage's latency balance added no buffer in runs 028 to 034, since
  the routed skew was already below its goal; it has run only on run 023's
  routed database (run 027b).
- The slow corner's register clock slew (115.8 ps in run 034) is read by a
  session on sign-off's extraction, not by a committed script.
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
  cells, and the constraint was not revisited.
- The Liberty models hold no shift-mode view, no recovery or removal arcs
  for the resets and no power data (`doc/integration.rst`, section 9).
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
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/msr.toml` and the project's own scripts; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` holds it to the release bars and plants the layout faults (the command refuses both flags in one run). About 105 minutes at `THREADS=8` and another 50 for a release run (run 033: 67 minutes to the views; run 034: 48 minutes of sign-off with `--record` and own scripts) |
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
| `tb/` | the locked top-level testbench `msr_tb`, its pending list (the project's one pending list, empty) and behavioural cell models for own simulations |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | generated testbench vectors; `tests/faults/` bad inputs for the bench and the project's own checks |
| `constraints/` | one SDC per mode (`func`, `shift`) and their common part |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own sign-off scripts, the cell count and the layout pictures |
| `views/` | the released LEF abstract and Liberty models, generated by `make views` |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and a record of each run that decided something |
