# ----------------------------------------------------------------------------
# cts.tcl : clock trunk, leaf trees and post-tree repair
# ----------------------------------------------------------------------------
set both_corners 1
source flow/load.tcl

read_db $design/4_scan.odb
read_constraints constraints/msr_func.sdc
set_corner_rc
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
set_dont_touch [macro_read_nets]

set block [ord::get_db_block]
set core  [$block getCoreArea]

source flow/clock_groups.tcl

# ============================================================================
# Leaf gates split by position
# ============================================================================
# A leaf gate with more than 64 registers needs three buffer levels below
# it at the kit's fanout limit of 8, and those gates set the latest
# arrival: run 006 reached 2.741 ns at this stage with the 500-register
# window gate and the 135-register kernel gate last. Each such gate is
# copied, with the same clock, enable and test enable, until no copy has
# more than 64 registers, and each copy takes the registers of one part of
# the gate's area, split in halves along the longer side. A copy is the
# same cell on the same inputs, so every register keeps its gated clock.
set leaf_limit 64
# A gate that is copied anyway gets one part at least every leaf_span um of
# its registers' box (half perimeter). Run 010's u_presum_gate had 159
# registers over 1,963 um in three parts, and the first part's 53 registers
# arrived from 2.480 to 2.636 ns at this stage: the latest arrival of any
# group, which sets the balance's aim, and so the insertion delay (2.723 ns
# extracted, against a limit of 2.7 ns).
set leaf_span 600.0

# Register clock pins of a gate, or nothing when it also feeds a gate or a
# macro.
proc leaf_registers {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return {} }
    set pins {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] || [[$inst getMaster] isBlock]} { return {} }
        lassign [$inst getLocation] x y
        lappend pins [list $x $y $iterm]
    }
    return $pins
}

# Splits placed pins into parts of nearly equal size, halving along the
# longer side of their box.
proc split_parts {pins parts} {
    if {$parts <= 1} { return [list $pins] }
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $index $pins]
    set first_parts [expr {$parts / 2}]
    set cut [expr {int(round([llength $sorted] * double($first_parts) / $parts))}]
    return [concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                   [split_parts [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

set clones 0
foreach gate [instances_of sg13g2_slgcp_1] {
    if {[clock_source $gate] ne "clk"} continue
    set pins [leaf_registers $gate]
    if {[llength $pins] <= $leaf_limit} continue
    set parts [expr {([llength $pins] + $leaf_limit - 1) / $leaf_limit}]
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set parts [expr {max($parts, int(ceil($span / $leaf_span)))}]
    set index 0
    foreach part [split_parts $pins $parts] {
        set x [expr {[tcl::mathop::+ {*}[lmap pin $part {lindex $pin 0}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap pin $part {lindex $pin 1}]] / [llength $part]}]
        if {$index == 0} {
            set copy $gate
        } else {
            set name "[$gate getName]_part$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach input {CLK GATE SCE} {
                [$copy findITerm $input] connect [[$gate findITerm $input] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach pin $part {
                set iterm [lindex $pin 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
}
utl::info FLW 46 "$clones leaf gate copies for at most $leaf_limit registers a gate"

# ============================================================================
# Sinks of the core clock at the port
# ============================================================================
# Root gates feed other gates, leaf gates feed registers or a macro's A_CLK,
# and the rest are free-running registers.
set clock_net [[$block findBTerm clk] getNet]
foreach kind {root leaf free} {
    set sinks($kind) {}
}
foreach iterm [loads_of $clock_net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
        set kind leaf
        foreach load [loads_of [[$inst findITerm GCLK] getNet]] {
            if {[is_clock_gate [$load getInst]]} {
                set kind root
            }
        }
    } elseif {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
        set kind free
    } else {
        utl::error FLW 40 "[$inst getName] ([[$inst getMaster] getName]) is an unexpected load of clk"
    }
    lappend sinks($kind) $iterm
}
foreach kind {root leaf free} {
    utl::info FLW 41 "clk $kind sinks at the port: [llength $sinks($kind)]"
}

# ============================================================================
# Macro clock gates at their macros
# ============================================================================
# Each macro gate moves beside its A_CLK pin, three rows into the band, so
# that the gated clock reaches the pin over a few microns.
set halo [dbu $::env(MACRO_HALO)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach iterm $sinks(leaf) {
    set gate [$iterm getInst]
    foreach load [loads_of [[$gate findITerm GCLK] getNet]] {
        set macro [$load getInst]
        if {![[$macro getMaster] isBlock]} continue
        set pin [$load getBBox]
        set box [$macro getBBox]
        if {[$macro getOrient] eq "R0"} {
            set y [expr {[$box yMin] - $halo - 3 * $row_height}]
        } else {
            set y [expr {[$box yMax] + $halo + 2 * $row_height}]
        }
        $gate setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
        $gate setPlacementStatus PLACED
    }
}

# ============================================================================
# BIST clock drivers at the macros
# ============================================================================
# The BIST clock gate on pclk reaches all six macros. A buffer beside each
# A_BIST_CLK pin keeps the last wire short, so the pin's slew limit holds.
set bist_drivers 0
foreach macro [instances_of $sram] {
    set pin_iterm [$macro findITerm A_BIST_CLK]
    set net [$pin_iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$pin_iterm getBBox]
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $halo - 4 * $row_height}]
    } else {
        set y [expr {[$box yMax] + $halo + 3 * $row_height}]
    }
    incr bist_drivers
    $pin_iterm disconnect
    $pin_iterm connect [add_buffer bist_clk_driver_$bist_drivers sg13g2_buf_8 \
        [um [expr {([$pin xMin] + [$pin xMax]) / 2}]] [um $y] $net]
}

# ============================================================================
# Trunk
# ============================================================================
# The clock enters in the north pin channel. The trunk runs straight down
# the channel to the hub at the middle of the band, with a buffer at least
# every 500 um.
lassign [clock_hub] hub_x hub_y

# The keep-out that placement left at the hub is lifted for the clock cells.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [dbu $hub_x] && [$box xMax] >= [dbu $hub_x] &&
        [$box yMin] <= [dbu $hub_y] && [$box yMax] >= [dbu $hub_y]} {
        odb::dbBlockage_destroy $blockage
    }
}

set pin_box [[$block findBTerm clk] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [um [$pin_box yMin]]

set trunk_length [expr {($pin_y - $hub_y) + abs($hub_x - $pin_x)}]
set trunk_stages [expr {int(ceil($trunk_length / 500.0))}]
set trunk_step   [expr {$trunk_length / $trunk_stages}]

# The port's loads move to the end of the trunk.
foreach iterm [loads_of $clock_net] {
    $iterm disconnect
}
set net $clock_net
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set along [expr {$stage * $trunk_step - 10.0}]
    if {$along <= $pin_y - $hub_y} {
        set x $pin_x
        set y [expr {$pin_y - $along}]
    } else {
        set x [expr {$pin_x + ($hub_x > $pin_x ? 1 : -1) * ($along - ($pin_y - $hub_y))}]
        set y $hub_y
    }
    set net [add_buffer clk_trunk_$stage sg13g2_buf_16 $x $y $net]
}
set hub_net $net
utl::info FLW 42 [format "clk trunk: %d buffers over %.0f um to the hub at (%.0f, %.0f)" \
    $trunk_stages $trunk_length $hub_x $hub_y]

# ============================================================================
# Root gates and taps at the hub
# ============================================================================
# The root gates start at the hub in place of distribution buffers, and
# the tree builder later moves each towards its leaf gates. Leaf gates at
# the port and free-running registers get a tap each, below which the tree
# builder works.
foreach iterm $sinks(root) {
    set gate [$iterm getInst]
    $gate setLocation [dbu $hub_x] [dbu $hub_y]
    $gate setPlacementStatus PLACED
    $iterm connect $hub_net
}
# The free-running registers of a macro wrapper that stand nearer their
# macro's clock pin than the hub join the leaf gates at the macros on the
# leaf tap, whose tree reaches every macro anyway; each takes its delay on
# its own clock pin (clock_groups). Every other free-running register is on
# the free tap. In run 030 the free-running registers nearer any macro's
# clock pin than the hub had a tap of their own, whose tree reached all six
# macros beside the leaf tap's and also took 17 of the input registers west
# of the band: in idle, when only the clocks run, its buffers and nets drew
# 0.34 mW of the 1.35 mW of the clock network that runs, and the leaf
# tap's 0.31 mW.
proc unit_name {inst} {
    return [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
}
set macro_pin [dict create]
foreach macro [instances_of $sram] {
    set box [[$macro findITerm A_CLK] getBBox]
    dict set macro_pin [unit_name $macro] [list [um [$box xMin]] [um [$box yMin]]]
}
set at_macros {}
set central {}
foreach iterm $sinks(free) {
    set unit [unit_name [$iterm getInst]]
    lassign [[$iterm getInst] getLocation] x y
    set x [um $x]
    set y [um $y]
    set to_hub [expr {abs($x - $hub_x) + abs($y - $hub_y)}]
    if {[dict exists $macro_pin $unit]} {
        lassign [dict get $macro_pin $unit] pin_x pin_y
        if {abs($x - $pin_x) + abs($y - $pin_y) < $to_hub} {
            lappend at_macros $iterm
            continue
        }
    }
    lappend central $iterm
}
utl::info FLW 74 "free-running registers of the macro wrappers on the leaf tap: [llength $at_macros]"
set taps [list clk_leaf_tap [concat $sinks(leaf) $at_macros] clk_free_tap $central]

set tree_nets {}
foreach {name members} $taps {
    if {![llength $members]} continue
    set tap_net($name) [add_buffer $name sg13g2_buf_16 $hub_x $hub_y $hub_net]
    foreach iterm $members {
        $iterm connect $tap_net($name)
    }
    lappend tree_nets [$tap_net($name) getName]
}

# ============================================================================
# Leaf trees
# ============================================================================
# The tree builder works below the taps, below every clock gate and on
# pclk. The cluster size holds the kit's fanout limit of 8. Names go as one
# plain string, since the tree builder reads the list without Tcl's escapes.
# The builder's own insertion delay for gates is left out, because this
# stage balances the gated groups itself, and with it the latest group came
# 0.18 ns later.
# The pclk registers hang on a tap of their own, beside the BIST clock gate
# on the port, so that the delay that brings them to the macros' A_BIST_CLK
# arrival is taken once ahead of their tree and not again in each of their
# leaf groups: in run 030 they shared the port's tree with the BIST gate,
# and their 13 leaf groups took 10 or 11 delay buffers each, about 130 in
# all, which run in idle. With the tap, run 032's clock tree stage put one
# delay buffer at the tap and none in the groups.
set pclk_port_net [[$block findBTerm pclk] getNet]
set pclk_box [[$block findBTerm pclk] getBBox]
set pclk_registers {}
foreach iterm [loads_of $pclk_port_net] {
    if {![is_clock_gate [$iterm getInst]]} {
        lappend pclk_registers $iterm
    }
}
set tap_net(pclk_tap) [add_buffer pclk_tap sg13g2_buf_16 \
    [um [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2}]] [um [$pclk_box yMin]] $pclk_port_net]
foreach iterm $pclk_registers {
    $iterm disconnect
    $iterm connect $tap_net(pclk_tap)
}
utl::info FLW 75 "pclk registers on the pclk tap: [llength $pclk_registers]"
lappend tree_nets [$pclk_port_net getName] [$tap_net(pclk_tap) getName]
foreach gate [instances_of sg13g2_slgcp_1] {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net ne "NULL"} {
        lappend tree_nets [$gated_net getName]
    }
}

# The tree builder moves the driver of each net that it is given towards
# that net's sinks, root gates and taps included. That is kept, because the
# long wire from the hub is then driven by the trunk instead of a gate.
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 250 \
    -no_insertion_delay \
    -apply_ndr none
set_propagated_clock [all_clocks]

# The tree builder leaves short branches unbuffered, so a buffer can end up
# driving more than the kit's fanout limit of 8. Such loads are split over
# new buffers by position.
proc split_fanout {net limit} {
    set loads [loads_of $net]
    if {[llength $loads] <= $limit} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set placed {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend placed [list $x $y $iterm]
    }
    set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
    set parts [expr {([llength $placed] + $limit - 1) / $limit}]
    set size  [expr {([llength $placed] + $parts - 1) / $parts}]
    for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $placed [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set name "[$driver getName]_split_$part"
        set output [add_buffer $name sg13g2_buf_8 [um $x] [um $y] $net]
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $output
        }
    }
}

proc split_tree_fanout {} {
    set split 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [llength [loads_of $output]] > 8} {
            split_fanout $output 8
            incr split
        }
    }
    utl::info FLW 45 "$split tree buffers over fanout 8 split"
}
split_tree_fanout

# ============================================================================
# Repeaters to far loads
# ============================================================================
# The tree builder stops splitting a net once it has no more loads than the
# cluster size, however far apart they are. Below the macro-side taps (the
# wrappers' leaf gates and free-running registers) and on the BIST clock,
# run 009 had nets of 3 to 6 loads spread over 1.5 to 1.9 mm, and the
# wrappers' registers there had 233 ps of clock slew at the typical corner
# against 150 ps, their leaf gates 298 ps. Those six nets have loads 975 to
# 1,160 um from their tree buffer, and no other net one over 700 um. A tree
# buffer's loads more than far_limit um from it are grouped by position
# (loads within group_radius um of a group's first load), and each group
# gets a chain of sg13g2_buf_8 from the buffer's place, along the band
# first and then across it, one at least every repeater_step um, the last
# at the group's centre. A chain is fed from the buffer's input net, beside
# the buffer: fed from its output, the chains took the delays that the
# balance below puts ahead of the buffer for its near loads, and their
# registers came 0.5 ns after every other group. With a limit of 300 um, 65
# groups took 117 repeaters and the insertion delay rose from 2.614 to
# 3.038 ns at this stage.
set far_limit      800.0
set group_radius   150.0
set repeater_step  400.0

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [um $x] [um $y]]
}

proc repeat_far_loads {} {
    global far_limit group_radius repeater_step
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    set chains 0
    set repeaters 0
    foreach net $nets {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        lassign [pin_xy $driver] dx dy
        set groups {}
        foreach iterm [lsort -command {apply {{a b} {
            expr {[lindex [pin_xy $a] 0] < [lindex [pin_xy $b] 0] ? -1 : 1}
        }}} [loads_of $net]] {
            lassign [pin_xy $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) <= $far_limit} continue
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] seed_x seed_y members
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_radius} {
                    lappend members $iterm
                    lset groups $index [list $seed_x $seed_y $members]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list $iterm]]
            }
        }
        set feed [[[$driver getInst] findITerm A] getNet]
        set group_index 0
        foreach group $groups {
            set members [lindex $group 2]
            set cx [expr {[tcl::mathop::+ {*}[lmap member $members {lindex [pin_xy $member] 0}]] / [llength $members]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap member $members {lindex [pin_xy $member] 1}]] / [llength $members]}]
            set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
            set stages [expr {int(ceil($length / $repeater_step))}]
            set input $feed
            for {set stage 1} {$stage <= $stages} {incr stage} {
                set along [expr {$length * $stage / $stages}]
                if {$along <= abs($cx - $dx)} {
                    set x [expr {$dx + ($cx > $dx ? 1 : -1) * $along}]
                    set y $dy
                } else {
                    set x $cx
                    set y [expr {$dy + ($cy > $dy ? 1 : -1) * ($along - abs($cx - $dx))}]
                }
                set name "[[$driver getInst] getName]_far_${group_index}_$stage"
                set input [add_buffer $name sg13g2_buf_8 $x $y $input]
                incr repeaters
            }
            foreach member $members {
                $member disconnect
                $member connect $input
            }
            incr chains
            incr group_index
        }
    }
    utl::info FLW 47 "$chains far load groups given $repeaters repeaters"
}
repeat_far_loads

# ============================================================================
# Registers far from their leaf buffer
# ============================================================================
# The tree builder shares a small gate's registers among its leaf buffers
# by its own branch points, so a register away from the others can end up
# hundreds of um from its buffer. In run 023 the interleaver's field3[0]
# and field3[1] stood about 760 um from their leaf buffer, whose net took
# 918 um of routed wire (173 fF), and had the worst clock slew of the
# design, 133.7 ps at the typical corner. A leaf buffer's registers more
# than leaf_reach um from it are grouped by position (within leaf_radius um
# of a group's first register), and each group gets a copy of the buffer
# at its centre, on the buffer's input net, so that its registers stay at
# the same tree level, while the input net stays within the fanout limit
# of 8. A buffer that would keep no register of its own moves to its first
# group instead. The free-running trees are left out. With them and a reach
# of 400 um, the macro tap's single-register leaf buffers moved to their
# registers, that tap's registers then arrived from 2.287 to 2.486 ns, and
# the skew at this stage rose from 0.330 to 0.346 ns.
set leaf_reach  300.0
set leaf_radius 150.0

# Whether a clock gate drives the buffer, through buffers.
proc below_gate {buffer} {
    set net [[$buffer findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} { return 0 }
        if {[is_clock_gate $driver]} { return 1 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

proc spread_leaves {} {
    global leaf_reach leaf_radius
    set moved 0
    set copies 0
    foreach buffer [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$buffer getName]]} continue
        set output [[$buffer findITerm X] getNet]
        if {$output eq "NULL"} continue
        set registers {}
        set others 0
        foreach iterm [loads_of $output] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "CLK" || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
                incr others
                continue
            }
            lappend registers $iterm
        }
        if {![llength $registers] || ![below_gate $buffer]} continue

        lassign [$buffer getLocation] buffer_x buffer_y
        set groups {}
        set kept 0
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set x [um $x]
            set y [um $y]
            set distance [expr {abs($x - [um $buffer_x]) + abs($y - [um $buffer_y])}]
            if {$distance <= $leaf_reach} {
                incr kept
                continue
            }
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] seed_x seed_y members
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_radius} {
                    lappend members [list $x $y $iterm]
                    lset groups $index [list $seed_x $seed_y $members]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list [list $x $y $iterm]]]
            }
        }

        set input [[$buffer findITerm A] getNet]
        set master [[$buffer getMaster] getName]
        set index 0
        foreach group $groups {
            set members [lindex $group 2]
            set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
            if {!$kept && !$others && $index == 0} {
                $buffer setLocation [dbu $x] [dbu $y]
                incr moved
                incr index
                continue
            }
            if {[llength [loads_of $input]] >= 8} break
            set net [add_buffer "[$buffer getName]_near_$index" $master $x $y $input]
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
            incr index
        }
    }
    utl::info FLW 43 "registers far from their leaf buffer: $copies buffer copies added, $moved buffers moved"
}
spread_leaves

# ============================================================================
# Gate outputs
# ============================================================================
# The clock gate has a single weak drive, about 29 ps for each fF on its
# output (run 018's deconvolution window gate: 0.42 ns into 11 fF, 0.22 ns
# into 4 fF), and the tree builder puts a gate's first buffer at the centre
# of its loads. A gate's only tree buffer that stands more than gate_reach um
# away moves beside the gate, so that the buffer drives the long wire.
set gate_reach 15.0

proc pull_gate_buffers {} {
    global gate_reach
    set moved 0
    foreach gate [instances_of sg13g2_slgcp_1] {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads [loads_of $net]
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {![string match clk* [$buffer getName]] || [[$buffer getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
        lassign [$gate getLocation] gate_x gate_y
        lassign [$buffer getLocation] buffer_x buffer_y
        if {[um [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}]] <= $gate_reach} continue
        $buffer setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
        incr moved
    }
    utl::info FLW 48 "$moved gate output buffers moved beside their gates"
}
pull_gate_buffers

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Group balance
# ============================================================================
# Tap groups take most of the free-running registers' delay once, ahead
# of their leaf groups, which then take only the rest. These chains never
# stop with the clock gates. In run 011 each leaf group had a chain of its
# own, 233 delay buffers in all, and shared they came to 56, which took
# 0.40 mW off the idle power (run 012).
set groups [clock_groups]

# The latest sink of any group before delays sets the aim, since the
# insertion delay limit is on the latest sink. A clk group is judged by its
# latest sink, and its delays stop below the aim: a buffer that would take
# the group past the aim is not added, and one that did is taken out. The
# buffer step varies from 0.11 ns to over 0.25 ns where a delay drives a
# whole tree, and rounding to the nearest step let such groups end up to
# 0.12 ns past the aim (run 006). The macro clock pins are aimed 0.05 ns
# early, because the read from A_CLK is the tightest path into the capture
# registers; the skew limit counts them too, and at 0.3 ns early run 009's
# extracted clock had them 0.72 ns before the latest register against a
# limit of 0.6 ns, with 1.4 ns of setup slack left on the read at
# placement. At 0.15 ns early, run 020 read 0.597 ns of skew at global
# route against release 1.0's 0.555 ns, and at 0.10 ns 0.569 ns, while the
# read kept 1.39 ns of slack in run 016. Each round legalizes and measures again, and adds or takes out
# buffers at the step that the group itself showed. The first round fills
# three quarters of each gap at a nominal step. Delayed clk groups stop
# 0.05 ns below the aim: in run 010 the latest register of such a group
# came 0.053 ns later on the extracted wires than at this stage.
#
# The pclk registers are aimed at the macros' A_BIST_CLK arrival. The BIST
# inputs are timed from the registers' mean arrival, and their hold at the
# macro pins then needs no long delay chains.
set pclk_net $tap_net(pclk_tap)
lappend groups [list pclk_tap [list driver [[$block findInst pclk_tap] findITerm X]] \
    [lindex [subtree $pclk_net] 0] 0.0 pclk]
foreach subtree [register_subtrees $pclk_net] {
    lassign $subtree load pins
    lappend groups [list "pclk [[$load getInst] getName]" [list load $load] $pins 0.0 pclk]
}
set bist_clock_pins [lmap macro [instances_of $sram] {$macro findITerm A_BIST_CLK}]

set delays_of [dict create]
set nominal_step 0.13
report_wns > /dev/null
set aim(clk) 0.0
foreach group $groups {
    lassign $group name point pins lead clock
    if {$clock eq "clk"} {
        set aim(clk) [expr {max($aim(clk), [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]] + $lead)}]
    }
}
set aim(pclk) [mean [lmap pin $bist_clock_pins {arrival $pin}]]
set aim_margin(clk)  0.05
set aim_margin(pclk) 0.0
# The taps' shared delays go in first, so that the leaf groups below them
# measure those before they take their own.
foreach group $groups {
    lassign $group name point pins lead clock
    if {![info exists tap_net($name)]} continue
    set arrivals [lmap pin $pins {arrival $pin}]
    set late [expr {$clock eq "clk" ? [tcl::mathfunc::max {*}$arrivals] : [mean $arrivals]}]
    set start($name) $late
    set change [expr {int(floor(0.75 * ($aim($clock) - $aim_margin($clock) - $late) / $nominal_step))}]
    if {$change > 0} {
        add_delays $name $point $change
    }
}
detailed_placement
estimate_parasitics -placement
report_wns > /dev/null

foreach round {0.75 1.0 1.0 1.0} {
    foreach group $groups {
        lassign $group name point pins lead clock
        set arrivals [lmap pin $pins {arrival $pin}]
        if {$clock eq "clk"} {
            set late [tcl::mathfunc::max {*}$arrivals]
        } else {
            set late [mean $arrivals]
        }
        set count [expr {[dict exists $delays_of $name] ? [llength [dict get $delays_of $name]] : 0}]
        if {[info exists start($name)] && $count} {
            set step [expr {max(0.05, ($late - $start($name)) / $count)}]
        } else {
            set step $nominal_step
            set start($name) $late
        }
        set gap [expr {($aim($clock) - $aim_margin($clock) - $lead - $late) / $step}]
        if {$clock eq "clk"} {
            # Whole steps only: below the aim, never past it.
            set change [expr {int(floor($round * $gap))}]
        } else {
            set change [expr {$round < 1.0 ? int(floor($round * $gap)) : int(round($gap))}]
        }
        if {$change > 0} {
            add_delays $name $point $change
        } elseif {$change < 0 && $count} {
            remove_delays $name [expr {min($count, -$change)}]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    report_wns > /dev/null
}

split_tree_fanout
detailed_placement
estimate_parasitics -placement
report_wns > /dev/null


# Legalizing the last round's buffers moves them, and run 019 had delayed
# groups up to 0.06 ns past the aim after it. A last round takes delays out
# of any clk group that ended past the aim less its margin, one buffer at
# its own step at a time.
set trimmed 0
foreach group $groups {
    lassign $group name point pins lead clock
    if {$clock ne "clk" || ![dict exists $delays_of $name]} continue
    set count [llength [dict get $delays_of $name]]
    if {!$count} continue
    set late [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]]
    set step [expr {max(0.05, ($late - $start($name)) / $count)}]
    set over [expr {$late + $lead - ($aim(clk) - $aim_margin(clk))}]
    if {$over > 0.0} {
        set change [expr {min($count, int(ceil($over / $step)))}]
        remove_delays $name $change
        incr trimmed $change
    }
}
utl::info FLW 49 "$trimmed delay buffers taken out past the aim"
detailed_placement
estimate_parasitics -placement
report_wns > /dev/null

# ============================================================================
# Clock report, slow corner
# ============================================================================
set clock_report [open $design/5_cts_clock.rpt w]
puts $clock_report [format "%-58s %5s %6s %8s %8s %8s" group sinks delays earliest mean latest]
set all_arrivals {}
foreach group $groups {
    lassign $group name point pins lead clock
    set values [lmap pin $pins {arrival $pin}]
    if {$clock eq "clk" && ![info exists tap_net($name)]} {
        lappend all_arrivals {*}$values
    }
    set count [expr {[dict exists $delays_of $name] ? [llength [dict get $delays_of $name]] : 0}]
    puts $clock_report [format "%-58s %5d %6d %8.3f %8.3f %8.3f" $name [llength $values] $count \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
set insertion [tcl::mathfunc::max {*}$all_arrivals]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_arrivals]}]
set delay_total 0
dict for {name names} $delays_of {
    incr delay_total [llength $names]
}
set summary [format "clk insertion delay %.3f ns, skew %.3f ns over %d sinks, %d delay buffers" \
    $insertion $skew [llength $all_arrivals] $delay_total]
puts $clock_report $summary
puts $clock_report [format "pclk aim at A_BIST_CLK %.3f ns" $aim(pclk)]
close $clock_report
utl::info FLW 44 $summary

# ============================================================================
# Timing repair with the built tree
# ============================================================================
# Port budgets now count from the registers' mean clock arrival, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/msr_func.sdc
estimate_parasitics -placement

# The tree builder moved gates towards their registers, which lengthens
# their enable nets, so those are buffered again before timing repair. Hold
# buffers crowd the macro pin edges and are legalized up to 500 um away, so
# the design is buffered once more after they are placed. The last repair
# keeps a 20% slew and capacitance margin, because the routes are longer
# than this estimate at the macro pin edges: run 006 had 19 macro input
# pins over their limit after global routing without it, the worst
# u_phase0/u_macro/A_DIN[0] at 1.39 ns against 0.38 ns at the fast corner.
unset_case_analysis [get_ports scan_en]
repair_wires
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_hold 0.1
detailed_placement
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_wires -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# The macros' input pins get a buffer of their own at the pin where their
# slew here exceeds macro_pin_slew. Their routed wires are longer than this
# estimate at the crowded pin edges: with repeaters every 600 um,
# u_offset/u_macro/A_MEN read 0.474 ns here and 0.64 ns routed against its
# 0.6 ns limit, and seven data pins missed by up to 0.03 ns (run 027e).
set macro_pin_slew 0.42
set pin_buffers 0
estimate_parasitics -placement
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram" u_*/u_macro] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin slew_max] <= $macro_pin_slew} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] macro_pin_buffer_$pin_buffers]
    set buffered [odb::dbNet_create $block macro_pin_net_$pin_buffers]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr pin_buffers
}
utl::info FLW 66 "$pin_buffers macro input pins given a buffer of their own"
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
set reports $design/5_cts
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded -digits 3 > $reports.hold.rpt
report_clock_skew > $reports.skew.rpt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $design/5_cts.odb
