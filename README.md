# Embroidery-MSR

Embroidery-MSR is the microscan super-resolution assembler of a spaceborne
thermal imager. It corrects each raw pixel of four 64x64 detector subframes
with a per-pixel gain and offset, refines the offset map from the scene,
interleaves the four corrected subframes into one 128x128 frame and sharpens
it with a 5x5 Wiener kernel. The block is one flat level, `msr`, on IHP
SG13G2 at 103 MHz, with six 1024x64 SRAM macros, one deconvolution lane
(`LANES` = 1) and an APB4 register file.

![Floorplan by unit, run 023 (release 1.1)](runs/023_floorplan.png)

The macros sit in two rows of three, gain map and phase banks 0 and 1 to the
north, offset map and phase banks 2 and 3 to the south, with their pins
facing the band of logic between them. Pixels enter at the west edge, the
output stream leaves at the east edge, and APB, BIST, scan, clocks and resets
enter through the pin channel in the north row. The picture colours the
standard cells by unit; the routed layout is in the run records.

## Status

**Release 1.1** is the layout of commit 9a01d7a, the frozen RTL of
commit a6d783c (RTL freeze of 1.1 declared in 09c0bcf) with the flow of
9a01d7a. It is release 1.0 with the power change of the specification's
section 9.1: the front end moves in pixel steps, the updater's line buffer
is an addressed store of 128 words with a gate a word, and the corrector's
map words are double-buffered. Its build was made in the project's own checkout beside the locked
limits and the locked testbench, with the build folder emptied first: `make
views THREADS=8` rebuilt every stage, the views were committed (81b6ceb),
and `make signoff THREADS=8 SIGNOFF_FLAGS=--record` found every stage up to
date and judged that build. Run 023 ends in **SIGNOFF PASS msr** (31 checks
passed, `lock` and the RTL `faults` judged, frozen, levels and record not
applicable), and every own script passed. Run 024, the release run on the same build (`--release`, nothing open,
the five layout faults planted as well), ends in **SIGNOFF PASS msr** with 32
checks passed, `faults` 9 of 9 and `record` 20 of 20, and frozen and levels
not applicable. `tb/pending` is empty. The commits after
9a01d7a add the views, the recorded figures and documents, none of which a
stage reads. Every figure below comes from run 023 unless the table says
otherwise (`runs/023_release11.rst`).

**Release 1.0** stays buildable at commit dfebea0 (its figures are in
`runs/016_release.rst`; the locked testbench of 1.1 is the one that signed
it off). RTL freeze of 1.0 was declared at 5f3463d, and the outline follows
from it (a core of 2,580.00 x 1,614.06 um, a die of 2,600.16 x 1,636.74 um =
4,255,786 um2, 323 north pins in 388 slots of a 186.56 um channel; the
specification, section 10.1). Release 1.1 keeps that outline.

The release's own power targets (the specification, section 13.1) are
measured by `scripts/power.py` on the final layout at the slow corner:

| Figure | Release 1.0 (run 016) | Target of 1.1 | Release 1.1 (run 023) |
|---|---|---|---|
| Full-load standard-cell power | 18.87 mW | at most 15.0 mW | **14.36 mW**, met |
| Half rate against full load | 81.5% | at most 80% | **80.4%**, missed by 0.4 points |
| Idle against full load | 9.3% | at most 15% (specification) | **12.1%**, met |

The half-rate target is a listed miss after three attempts (runs 018 to
021, `runs/018_power_candidates.rst`): the stepped front end with the
addressed line buffer (80.6% at global route), word gates enabled by the
write pointer alone with the next-word and flight gates off the port root
(80.4%), and the input register behind gates (80.2%, but its gates at the
west edge made the latest clock branch, 2.864 ns, and it was not taken). The
step root and its gates now pass the same clock edges per pixel at both
rates (1.017), where release 1.0's root passed 1.98 times as many at half
rate. With idle at 12.1%, equal cost per pixel gives 78.7%; the rest is the
port gate's clock (1.73 times the edges per pixel at half rate, on its 16
flops), the pixel valid nets, which switch in every cycle at half rate, and
the offset map's port logic, whose accesses run back to back at full load
and stand apart at half rate. Full load fell by 4.5 mW, so idle, which did
not fall, is a larger share of it.

The other targets of the specification, and release 1.0's margins, against
release 1.1:

| Target (specification) | Limit | Release 1.0 (run 016) | Release 1.1 (run 023) | Source |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 9.71 ns | setup +0.099 ns | setup +0.170 ns (func, slow); shift +6.134 ns | sign-off `slack` |
| Hold, fast corner | 0 ns | +0.064 ns | +0.082 ns in both modes | sign-off `slack` |
| Core clock insertion delay, slow corner | 2.7 ns | 2.656 ns | 2.650 ns (macro `A_CLK` 2.196 to 2.332 ns) | `scripts/clock_tree.tcl` |
| Core clock skew, slow corner | 0.6 ns | 0.454 ns | 0.470 ns over 6,977 sinks, macro clock pins included | as above |
| Clock slew at register clock pins, typical corner | 150 ps | 105.5 ps | 133.7 ps | sign-off `clocks` |
| Core flops behind clock gates | 90% | 98.4% | 98.4% (113 free-running of 6,971) | `scripts/gating_share.py` |
| Last beat after subframe 3's last pixel, one lane | 12,800 cycles | 12,440 cycles | 12,440 cycles | sign-off `bench` |
| Static IR drop per rail | 3% | 0.071% VSS, 0.046% VDD | 0.060% VSS, 0.065% VDD (grid fed over all TopMetal1 pin shapes) | sign-off `ir` |
| Die area (outline goal of RTL freeze) | 4,255,786 um2 | 4,255,786 um2 | 4,255,786 um2 | sign-off `goals` |
| Utilization, cells and macros over the core | 53% at the start | 57.4% placed, 60.8% final | 60.1% placed, 63.8% final | `scripts/utilization.tcl` |
| Planned size | 31,000 placed cells | 48,081 | 59,551 placed cells, of which 36,158 logic (the specification, section 12) | `scripts/cell_count.tcl`, sign-off `size` |
| DRC, LVS, routing, antennas | no marker | 0 markers, LVS pass | 0 markers (kit's main rules, 590 rules), LVS pass, 0 router violations, 0 antenna nets | sign-off |
| Equivalence, structure, crossings | pass | pass | pass (545 crossings, 2 entries taken on their reason) | sign-off |
| Line and branch coverage | 90% | 98.1%, 98.7% | 98.2% lines, 98.9% branches | sign-off `coverage` |
| Mutants caught | 85% | 90% (27 of 30) | 93% (28 of 30; control 20 of 20) | sign-off `mutants` |

Setup, hold and the insertion delay keep or improve release 1.0's margins.
The skew margin moved from 146 to 130 ps: the clock tree stage balances on
placement estimates, on which the deconvolution branch reads about 0.3 ns
later than on the routed wires (run 022), so its registers now arrive first
(2.180 ns) and the front end's line buffer last (2.650 ns). A correction of
0.10 ns in the balance took the routed skew from 0.484 to 0.470 ns. A
scratch run with 0.15 ns read 0.416 ns on the own extraction (0.445 ns for
run 023 read the same way) but left setup at +0.068 ns; it is not part of
this release (`runs/023_release11.rst`, section 6). The clock slew at the register pins rose
to 133.7 ps, on the interleaver's field registers.

Closed: the specification, the reference model and the locked testbench; the
RTL at full size and its freeze for 1.1 with the design review of the change
(`doc/design_review.rst`, section 5); the floorplan, power grid, placement,
scan (eight chains, shift simulated through every chain), the clock tree,
global and detailed routing, antenna repair, the ECO stage (which repaired
setup on the routed wires in runs 022 and run 023), fill, GDS, the hand-off
views (`make views`, checked by `scripts/check_views.py`, LEF and Liberty
committed in `views/` and held to the rebuilt ones by sign-off), the
integration notes (`doc/integration.rst`), the full sign-off in both modes
at the slow, typical and fast corners, the faults of the project's own
checks, and the project's own scripts.

Open, and left out:

- The half-rate target of release 1.1 (80%) is missed at 80.4%, as above.
- The skew margin of release 1.0 (146 ps) is not kept: 130 ps, as above.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false` in
  `signoff/msr.toml`), as a release run of over 10,000 cells leaves them
  out; on run 005 two of their six jobs had not finished after 70 minutes.
  The density rules are not checked either (`[decks] density` is unset):
  the block places filler cells only, and metal fill is left to the chip.

Known weaknesses:

- The setup margin rests on the ECO stage: the line buffer's read ports
  came out 0.39 ns short on the routed wires (1.5 ns slower than on the
  global routes in run 022), and the ECO stage repaired them to its margin
  of 0.15 ns (61 cells, 143 nets routed again). The global-route stage does
  not see these paths as critical.
- The balance's correction for the deconvolution branch (0.10 ns) is a
  fixed figure measured on run 022, not an estimate of its own.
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
- Of the 110 antenna diodes of the final layout, one sits on a clock net
  (`clkbuf_0_clk_free_tap_out_split_0_out`); its load is within sign-off's
  clock slew check but was not measured apart.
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
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/msr.toml` and the project's own scripts; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` holds it to the release bars and plants the layout faults (the command refuses both flags in one run). About 80 minutes at `THREADS=8` and another 47 for a release run (run 023: 41 minutes to the views, 25 of sign-off with `--record`, 11 of own scripts; run 024, the release run with its layout faults: 47 minutes) |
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
