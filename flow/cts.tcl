source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/supplies.tcl
source $::env(PROJECT_ROOT)/flow/corners.tcl

open_corners $build/3_4_chains.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# the tree builder would give the macros a tree of their own, clocked well
# ahead of the flops, so their clock pins leave the net until the register
# tree is built
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks $iterm
    }
}
foreach iterm $macro_clocks {
    $iterm disconnect
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# register tree in LVT, with wires on M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
set_propagated_clock [all_clocks]

# each macro clock pin joins the leaf net of the ungated register tree
# nearest to it, so that the macros are clocked with their flops
proc ungated {net} {
    global clock_net
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $clock_net} { return 1 }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set drives_flops 0
    foreach iterm [$output getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set drives_flops 1
            break
        }
    }
    if {$drives_flops && [ungated $output]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $output $x $y]
    }
}
if {![llength $leaves]} { error "no leaf of the register tree found" }

# each macro gets a leaf buffer of its own beside its clock pins, fed from
# the net above the nearest register leaf, since a macro's clock pins hung
# on a register leaf took that leaf's slew to 100 ps at SS
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_pins {}
foreach iterm $macro_clocks {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set count 0
dict for {name pins} $macro_pins {
    set pin_x 0
    set pin_y 0
    set outline [[[lindex $pins 0] getInst] getBBox]
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set best {}
    set best_distance {}
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]

    # the buffer stands just outside the macro edge that holds the pins
    if {abs($pin_x - [$outline xMin]) < abs($pin_x - [$outline xMax])} {
        set x [expr {[$outline xMin] - 2 * $dbu}]
    } else {
        set x [expr {[$outline xMax] + $dbu}]
    }
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    puts [format "%s: %d clock pins on %s, fed from %s" $name [llength $pins] [$buffer getName] [$parent getName]]
    incr count
}
detailed_placement

# timing repair against the port budgets of the built tree
estimate_parasitics -placement
constrain_built_tree
report_stage 4_1_tree

# slew and capacitance with scan_en free, since the repair passes over a
# constant net: the enable's buffers across the tag clock gates otherwise
# keep the slew that the tree and its legalisation leave them
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair of the worst paths only, since the RTL is still being
# restructured for the clock; the last-gasp phase is skipped because it works
# every failing endpoint in turn (8,700 at -1.7 ns), which had not ended after
# 45 minutes
repair_timing -setup -repair_tns 0 -max_passes 50 -skip_last_gasp

# hold at SS and FF, with scan_en free so that the shift paths are repaired
# too; scan_en itself is constant in each mode
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]

connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts

finish_stage 4_cts
