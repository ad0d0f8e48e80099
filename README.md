# Embroidery-MSR

Embroidery-MSR is the microscan super-resolution assembler of a spaceborne
thermal imager. It corrects each raw pixel of four 64x64 detector subframes
with a per-pixel gain and offset, refines the offset map from the scene,
interleaves the four corrected subframes into one 128x128 frame and sharpens
it with a 5x5 Wiener kernel. The block is one flat level, `msr`, on IHP
SG13G2 at 103 MHz, with six 1024x64 SRAM macros, one deconvolution lane
(`LANES` = 1) and an APB4 register file.

![Routed layout, run 011](runs/011_signoff.png)

The macros sit in two rows of three, gain map and phase banks 0 and 1 to the
north, offset map and phase banks 2 and 3 to the south, with their pins
facing the band of logic between them. Pixels enter at the west edge, the
output stream leaves at the east edge, and APB, BIST, scan, clocks and resets
enter through the pin channel in the north row.

## Status

Run 011 (`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone
of commit 69af6be) ends in **SIGNOFF PASS msr**: 28 checks passed, none
failed, and lock, frozen, rebuilt, levels, faults and record had nothing to
judge (`runs/011_signoff.rst`; the clone had no locked copy beside it, and
`signoff lock` in the project passes). The commits after 69af6be change only
documents, run records and the pending list, which no stage reads; every
figure below comes from run 011 unless the table says otherwise.
`signoff/pending` is empty: every own script passed as well.

RTL freeze is declared at the RTL of commit 5f3463d: the outline follows
from it (a core of 2,580.00 x 1,614.06 um at a 53% start, a die of
2,600.16 x 1,636.74 um = 4,255,786 um2, 323 north pins in 388 slots of a
186.56 um channel; the specification, section 10.1). After freeze an RTL
change needs a reason from a report, a review or a failing test. No RTL has
changed since.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 9.71 ns | setup +0.201 ns (func, slow); shift +5.747 ns | run 011 sign-off `slack` |
| Hold, fast corner | 0 ns | +0.074 ns in both modes | run 011 sign-off `slack` |
| Core clock insertion delay, slow corner | 2.7 ns | 2.510 ns (macro `A_CLK` 2.084 to 2.197 ns) | `scripts/clock_tree.tcl` on run 011 |
| Core clock skew, slow corner | 0.6 ns | 0.426 ns over 6,751 sinks, macro clock pins included | as above |
| Clock slew at register clock pins, typical corner | 150 ps | 132.9 ps | run 011 sign-off `clocks` |
| Core flops behind clock gates | 90% | 98.4% (105 free-running of 6,745) | `scripts/gating_share.py` on run 011 |
| Idle standard-cell power against full load | 15% | 10.9% | `scripts/power.py` on run 011 |
| Half-rate power against full load, over a frame | 82% | 81.7% (full load 19.10 mW) | `scripts/power.py` on run 011 |
| Last beat after subframe 3's last pixel, one lane | 12,800 cycles | 12,440 cycles | run 011 sign-off `bench` |
| Static IR drop per rail | 3% | 0.054% (grid fed over all TopMetal1 pin shapes) | run 011 sign-off `ir` |
| Utilization, cells and macros over the core | 53% at the start | 57.4% placed, 61.0% final | `scripts/utilization.tcl` on run 011 |
| Planned size | 31,000 placed cells | 49,611 placed cells (sign-off's count); 28,386 logic cells, buffers and ties aside | run 011 sign-off `size`, `layout` |
| DRC, LVS, routing | no marker | 0 markers (kit's main rules, 590 rules), LVS pass, 0 router violations | run 011 sign-off |
| Equivalence, structure, crossings | pass | pass (545 crossings, 2 entries taken on their reason) | run 011 sign-off |
| Line and branch coverage | 90% | 98.0% lines, 98.7% branches | run 011 sign-off `coverage` |

Closed: the specification, the reference model and the testbench; the RTL
at full size and its freeze; the floorplan, power grid, placement, scan
(eight chains, shift simulated through every chain), the clock tree, global
and detailed routing, antenna repair, the ECO stage's extraction and checks, fill, GDS, the hand-off
views (`make views`), the full sign-off in both modes at the slow, typical
and fast corners, and the project's own scripts.

Open, and left out:

- The kit's extra DRC rules are not run (`[decks] extra_rules = false` in
  `signoff/msr.toml`), as a release run of over 10,000 cells leaves them
  out; on run 005 two of their six jobs had not finished after 70 minutes.
  The density rules are not checked either (`[decks] density` is unset):
  the block places filler cells only, and metal fill is left to the chip.
- The ECO stage repairs setup and hold on its own extraction; slew and
  capacitance misses on the routed wires are reported and left (see the
  stage's header). In runs 010 and 011 it had nothing to repair, so its
  repair path has not yet run on a real miss in a full run.
- The power grid has Metal5 stripes over every macro and TopMetal1 straps
  over the core, but no Metal5 straps over the band, where pdngen stopped
  with PDN-0179. Static drop is 0.054% with the grid fed over all its
  TopMetal1 pin shapes, which shows little about the chip's real feed.

Known weaknesses: three mutants survive that no port-level test can show
(the core reset term of the front-end root gate's enable, which the units'
own wake terms already cover; the pclk copy of the BIST ready, which always
arrives before the eighth pclk edge; A_REN high on offset map writes, which
only makes them write-through). A core reset during BIST is a restriction on
use, not handled by the design. The EARLY_FRAME limit leaves 106 cycles
between the 8,704-cycle settle gap and a frame that would be refused. The
half-rate power ratio has little margin (81.7% against 82%; 81.8% in run
010). Setup has 0.201 ns at the slow corner, on the select tree from
`u_deconv/read_index` to the deconvolution window and kernel gates. The
router logs GRT-0121 (one antenna iteration is advised when the source is
detailed routing) in the routing stage's antenna round, which asks for
five; the round ended with no violation in runs 009 to 011. The own clock
slew script measures nothing, because the SDC sets no
`set_max_transition -clock_path`; sign-off's `clocks` check holds the
registers' clock pins to 150 ps. Up to commit 9daae05 the global-route
stage's log line FLW-0050 printed slack in seconds formatted as ns (it read
0.000 in runs 006 and 007); its decision to repair was taken on the sign and
was right. The layout pictures show cell names.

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
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/msr.toml` and the project's own scripts; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`. About 55 minutes at `THREADS=8` (run 011: 24 minutes to GDS, 3 for the views, 20 of sign-off, 8 of own scripts) |
| `make views` | the hand-off views in `build/msr/views/`: LEF abstract, final netlist, both modes' SDC, and SPEF and Liberty at the slow, typical and fast corners |
| `make own-checks` | the project's own scripts on the final layout |
| `python3 model/gen_cases.py` | regenerates the testbench vectors in `tests/cases/` |

Stages keep a content hash beside each database and rerun only when their
inputs change. `BUILD` (default `build/`) and `THREADS` (default 4) may be
set on the command line; a run repeats exactly only at the same thread
count. `ROUTE_PASSES` bounds the router's passes (default 12) and, like any
other setting on the command line, enters the stage hashes.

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
| `tests/cases/` | generated testbench vectors; `tests/faults/` bad inputs for the project's own checks |
| `constraints/` | one SDC per mode (`func`, `shift`) and their common part |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and a record of each run that decided something |
