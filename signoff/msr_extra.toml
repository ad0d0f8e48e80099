# ----------------------------------------------------------------------------
# msr_extra.toml : the kit's whole DRC deck on the final GDS of msr
# ----------------------------------------------------------------------------
# The main, extra and density rules, the drc check alone, under the same
# limits (make drc-deck):
#   signoff run signoff/msr_extra.toml --only drc --out build/signoff/msr_extra
# It stands apart from the run of record (msr.toml), which runs the main rules
# only: the density rules hold TopMetal2, the chip's layer over the block, to
# the kit's global 25% (TM2.c, open here as the chip's rule, with
# scripts/topmetal2.py standing in), and the extra rules take over an hour.
include  = "signoff/msr.limits.toml"
name     = "msr-extra"
design   = "design.json"

# The extra rules run flat, one job a thread, for over an hour on this die
patience = 10

[vars]
build = "build"

[files]
synth = "$build/msr/1_synth.v"
odb   = "$build/msr/6_final.odb"
gds   = "$build/msr/6_final.gds"

[decks]
density = true

[[mode]]
name = "func"
sdc  = ["constraints/msr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
