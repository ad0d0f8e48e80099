# Embroidery-MSR

Embroidery-MSR is the microscan super-resolution assembler of a spaceborne
thermal imager. It corrects each raw pixel of four 64x64 detector subframes
with a per-pixel gain and offset, refines the offset map from the scene,
interleaves the four corrected subframes into one 128x128 frame and sharpens
it with a 5x5 Wiener kernel. The block is one flat level, `msr`, on IHP
SG13G2 at 103 MHz, with six 1024x64 SRAM macros, one deconvolution lane
(`LANES` = 1) and an APB4 register file.

![Placed layout, run 002](runs/002_lanes_one.png)

The macros sit in two rows of three, gain map and phase banks 0 and 1 to the
north, offset map and phase banks 2 and 3 to the south, with their pins
facing the band of logic between them. Pixels enter at the west edge, the
output stream leaves at the east edge, and APB, BIST, scan, clocks and resets
enter through the pin channel in the north row.

## Status

The design is **not signed off**. The figures below come from commit
5f3463d (testbench) and run 002 (placement); each row names its source.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 9.71 ns | WNS +1.425 ns placed, ideal clocks | run 002 |
| Last beat after subframe 3's last pixel, one lane | 12,800 cycles | 12,440 cycles | `+test=workload`, 5f3463d |
| Planned size | 31,000 placed cells | 38,141 placed cells | run 002 |
| Utilization at placement | 53% start | 60% | run 002 |
| Core clock insertion delay | 2.7 ns | not yet measured (no clock tree) | |
| Core clock skew | 0.6 ns | not yet measured | |
| Core flops behind clock gates | 90% | not yet measured on the final netlist | |
| Idle power against full load | 15% | not yet measured | |
| Half-rate power against full load | 82% | not yet measured | |
| Static IR drop per rail | 3% | not yet measured | |

Closed: the specification, reference model and testbench (twelve runs, all
passing; coverage and mutants pass); the RTL at full size; the floorplan,
power grid and placement with their CI checks.

Open: scan stitching, clock tree, routing, GDS and the full sign-off run
(`make signoff`); the project's own scripts on the final layout; RTL freeze.
Each open sign-off item stands in `signoff/pending` with its figure.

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
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/msr.toml` and the project's own scripts |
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
