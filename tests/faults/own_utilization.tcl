# ----------------------------------------------------------------------------
# own_utilization.tcl : fault for utilization, die made wider
# ----------------------------------------------------------------------------
# deliberate test bug: the final database's die is 20 um wider than the
# placed one, so scripts/utilization.tcl must fail on the outline.
read_db build/msr/6_final.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set wide  [odb::Rect]
$wide init [$die xMin] [$die yMin] [expr {[$die xMax] + 20000}] [$die yMax]
$block setDieArea $wide

write_db build/msr/6_final.odb
