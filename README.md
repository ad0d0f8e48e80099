# Embroidery-MSR

Embroidery-MSR is the microscan super-resolution assembler of a spaceborne
thermal imager. It corrects each raw pixel of four 64x64 detector subframes
with a per-pixel gain and offset, refines the offset map from the scene,
interleaves the four corrected subframes into one 128x128 frame and sharpens
it with a 5x5 Wiener kernel. The block is one flat level, `msr`, on IHP
SG13G2 at 103 MHz, with six 1024x64 SRAM macros, one deconvolution lane
(`LANES` = 1) and an APB4 register file.

![Routed layout, run 005](runs/005_first_route.png)

The macros sit in two rows of three, gain map and phase banks 0 and 1 to the
north, offset map and phase banks 2 and 3 to the south, with their pins
facing the band of logic between them. Pixels enter at the west edge, the
output stream leaves at the east edge, and APB, BIST, scan, clocks and resets
enter through the pin channel in the north row.

## Status

The design is **not signed off**. RTL freeze is declared at the RTL of commit
5f3463d: the outline follows from it (a core of 2,580.00 x 1,614.06 um at a
53% start, a die of 2,600.16 x 1,636.74 um = 4,255,786 um2, 323 north pins in
388 slots of a 186.56 um channel; the specification, section 10.1). After
freeze an RTL change needs a reason from a report, a review or a failing
test.

The layout figures come from run 005 (`runs/005_first_route.rst`), the first
run to GDS, made on the RTL of 5f3463d with the pre-freeze core of
2,563.68 x 1,602.72 um; the sign-off run on it had not finished the kit's extra
DRC rules when this was recorded, and so gave no verdict.
The testbench figures come from commit b0ba364.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 9.71 ns | setup met in every mode and corner | run 005 sign-off `slack` |
| Hold, fast corner | 0 ns | func met; shift -0.027 ns on 2 scan-input endpoints | run 005 sign-off `slack` |
| Core clock insertion delay, slow corner | 2.7 ns | 3.100 ns (miss) | `scripts/clock_tree.tcl` on run 005 |
| Core clock skew, slow corner | 0.6 ns | 0.745 ns (miss) | `scripts/clock_tree.tcl` on run 005 |
| Core flops behind clock gates | 90% | 98.4% (105 free-running of 6,745) | `scripts/gating_share.py` on run 005 |
| Idle standard-cell power against full load | 15% | 8.3% (1.462 against 17.598 mW) | `scripts/power.py` on run 005 |
| Half-rate power against full load, over a frame | 82% | 80.2% (14.115 mW) | `scripts/power.py` on run 005 |
| Last beat after subframe 3's last pixel, one lane | 12,800 cycles | 12,440 cycles | `+test=workload`, b0ba364 |
| Static IR drop per rail | 3% | 0.05% (grid fed over all TopMetal1 pin shapes) | run 005 sign-off `ir` |
| Planned size | 31,000 placed cells | 47,936 cells after repair, 38,141 placed before the tree | runs 005, 002 |
| DRC, LVS | no marker | main rules 0 markers (extra rules unfinished), LVS pass | run 005 sign-off |
| Equivalence, structure, crossings | pass | pass (8 crossings listed, 2 of them taken on their reason) | run 005 sign-off |

Closed: the specification, the reference model and the testbench (twelve
runs, all passing; coverage and mutants pass); the RTL at full size and its
freeze; the floorplan, power grid, placement, scan stitching (eight chains),
clock tree, routing, GDS and the hand-off views (`make views`); the
project's own scripts, of which all but the clock tree pass on run 005.

Open, each in `signoff/pending` with its figure: the clock tree's insertion
delay and skew; slew at 33 macro input pins and at 8 clock pins (typical
corner); the scan inputs' missing port buffers and their shift-mode hold.
The fixes for all but the clock tree are in the flow and wait for the next
full run, which will also be the first at the frozen outline. That run
needs global-route reserves of 0.40, 0.15, 0.05 and 0 on Metal2 to Metal5,
because the mouth of the north pin channel carries every north pin and the
BIST buses to all six macros; its detailed routing converged slowly at those
settings and had not finished. The power grid has Metal5 stripes over every
macro and TopMetal1 straps over the core, but no Metal5 straps over the
band, where pdngen stopped with PDN-0179.

Known weaknesses: three mutants survive that no port-level test can show
(the core reset term of the front-end root gate's enable, which the units'
own wake terms already cover; the pclk copy of the BIST ready, which always
arrives before the eighth pclk edge; A_REN high on offset map writes, which
only makes them write-through). A core reset during BIST is a restriction on
use, not handled by the design. The EARLY_FRAME limit leaves 106 cycles
between the 8,704-cycle settle gap and a frame that would be refused.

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
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/msr.toml` and the project's own scripts |
| `make views` | the hand-off views in `build/msr/views/`: LEF abstract, final netlist, both modes' SDC, and SPEF and Liberty at the slow, typical and fast corners |
| `make own-checks` | the project's own scripts on the final layout |
| `python3 model/gen_cases.py` | regenerates the testbench vectors in `tests/cases/` |

Stages keep a content hash beside each database and rerun only when their
inputs change. `BUILD` (default `build/`) and `THREADS` (default 4) may be
set on the command line.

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
