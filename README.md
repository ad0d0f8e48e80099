# Embroidery-MSR

Embroidery-MSR is the microscan super-resolution assembler of a spaceborne
thermal imager. It corrects each raw pixel of four 64x64 detector subframes
with a per-pixel gain and offset, refines the offset map from the scene,
interleaves the four corrected subframes into one 128x128 frame and sharpens
it with a 5x5 Wiener kernel. The block is one flat level, `msr`, on IHP
SG13G2 at 103 MHz, with six 1024x64 SRAM macros, one deconvolution lane
(`LANES` = 1) and an APB4 register file.

![Routed layout, run 005 (pre-freeze core)](runs/005_first_route.png)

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

Runs 006 and 007 are the first at the frozen outline. Run 006 (commit
d478ef5) was stopped in detailed routing at 161 violations after 16 passes
(`runs/006_frozen_outline.rst`). Run 007 (stages to global routing at
6d257d8, routing at 364fdd5) was stopped in its thirteenth router pass at
987 violations, all in two spots below the north macros' pin edges
(`runs/007_capped_route.rst`); it wrote no routed database. The only complete sign-off report so far is
run 005's, made on the pre-freeze core of 2,563.68 x 1,602.72 um, which had
not finished the kit's extra DRC rules and so gave no verdict. The
testbench figures come from commit b0ba364.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 9.71 ns | setup met in every mode and corner | run 005 sign-off `slack` |
| Hold, fast corner | 0 ns | func met; shift -0.027 ns on 2 scan-input endpoints | run 005 sign-off `slack` |
| Core clock insertion delay, slow corner | 2.7 ns | 2.456 ns at the clock tree stage (placement parasitics); 3.100 ns extracted on run 005 (miss) | run 007 `5_cts_clock.rpt`; `scripts/clock_tree.tcl` on run 005 |
| Core clock skew, slow corner | 0.6 ns | 0.439 ns at the clock tree stage; 0.745 ns extracted on run 005 (miss) | as above |
| Core flops behind clock gates | 90% | 98.4% (105 free-running of 6,745) | `scripts/gating_share.py` on run 005 |
| Idle standard-cell power against full load | 15% | 8.3% (1.462 against 17.598 mW) | `scripts/power.py` on run 005 |
| Half-rate power against full load, over a frame | 82% | 80.2% (14.115 mW) | `scripts/power.py` on run 005 |
| Last beat after subframe 3's last pixel, one lane | 12,800 cycles | 12,440 cycles | `+test=workload`, b0ba364 |
| Static IR drop per rail | 3% | 0.05% (grid fed over all TopMetal1 pin shapes) | run 005 sign-off `ir` |
| Planned size | 31,000 placed cells | 47,936 cells after repair, 38,141 placed before the tree | runs 005, 002 |
| DRC, LVS | no marker | run 005: main rules 0 markers, LVS pass; runs 006 and 007 not routed clean | run 005 sign-off; runs 006, 007 |
| Equivalence, structure, crossings | pass | pass (8 crossings listed, 2 of them taken on their reason) | run 005 sign-off |

Closed: the specification, the reference model and the testbench (twelve
runs, all passing; coverage and mutants pass); the RTL at full size and its
freeze; the floorplan, power grid, placement, scan stitching (eight chains),
the clock tree stage (leaf gates over 64 registers are copied by position, which
brought its figure from 2.741 to 2.456 ns; the extracted figure is open), global routing, GDS and the
hand-off views (`make views`); the project's own scripts.

Open:

- Detailed routing at the frozen outline. Every north pin's wire turns at
  the mouth of the north pin channel, and the BIST buses fan out there to
  all six macros. Global routing converges only at reserves of 0.40, 0.15,
  0.05 and 0 on Metal2 to Metal5, and overflows at the mouth and nowhere else
  at higher ones, even with the soft placement blockage under the mouth; the
  router then does not converge (run 006: 161 violations after 16 passes;
  run 007: 987 after 12, in two spots below the north macros' pin edges,
  under the east ends of phase bank 0 and of the gain map). The router now
  stops after iteration 12 and writes each pass's violations.
- A complete sign-off at the frozen outline, and with it the clock tree's
  extracted insertion delay and skew, slew at macro input pins and clock
  pins, the scan inputs' port buffers and shift-mode hold. Each stands in
  `signoff/pending` with the last figure measured.
- The kit's extra DRC rules are left out (`[decks] extra_rules = false` in
  `signoff/msr.toml`), as a release run over 10,000 cells leaves them out;
  on run 005 two of their six jobs had not finished after 70 minutes.
- The ECO stage (`flow/eco.tcl`) repairs hold only; slew and capacitance
  misses on the routed wires are reported and left (see the stage's
  header for the trial on run 005's database).
- The power grid has Metal5 stripes over every macro and TopMetal1 straps
  over the core, but no Metal5 straps over the band, where pdngen stopped
  with PDN-0179.

Known weaknesses: three mutants survive that no port-level test can show
(the core reset term of the front-end root gate's enable, which the units'
own wake terms already cover; the pclk copy of the BIST ready, which always
arrives before the eighth pclk edge; A_REN high on offset map writes, which
only makes them write-through). A core reset during BIST is a restriction on
use, not handled by the design. The EARLY_FRAME limit leaves 106 cycles
between the 8,704-cycle settle gap and a frame that would be refused. Up to
commit 9daae05 the global-route stage's log line FLW-0050 printed slack in
seconds formatted as ns (it read 0.000 in runs 006 and 007); its decision
to repair was taken on the sign and was right. The layout pictures show cell names.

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
| `make route`, `make eco`, `make gds` | the stages up to detailed routing, the hold ECO on the routed database, fill and GDS |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/msr.toml` and the project's own scripts; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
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
