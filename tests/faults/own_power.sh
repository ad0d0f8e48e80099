#!/bin/sh
# ----------------------------------------------------------------------------
# own_power.sh : fault for power, root clock gates held open
# ----------------------------------------------------------------------------
# deliberate test bug: the enables of the three root clock gates of the
# final netlist are tied high, so idle power rises past its share of full
# load and scripts/power.py must fail.
set -e
netlist=build/msr/6_final.v
sed -E -i '/slgcp_1 \\(u_front_gate|u_deconv\/u_group_gate|u_regfile\/u_root_gate)\/u_cell /s/\.GATE\([^)]*\)/.GATE(1'"'"'b1)/' $netlist
test "$(grep -c "\.GATE(1'b1)" $netlist)" -eq 3
