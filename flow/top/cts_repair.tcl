source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/top/legalize.tcl
source $::env(PROJECT_ROOT)/flow/supplies.tcl
source $::env(PROJECT_ROOT)/flow/corners.tcl

open_corners $build/4_1_tree.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source $::env(PROJECT_ROOT)/flow/top/clock.tcl

# the tree builder can leave a clone's input open: the clone of the channel
# buffer clock_channel_middle_2 took four grant pin registers with no clock,
# so each open input of a clone is joined to its original's net
foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original_name]} continue
    set original [$block findInst $original_name]
    if {$original eq "NULL"} { error "no original of [$inst getName]" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set net [[$original findITerm $pin] getNet]
        if {$net eq "NULL"} { error "[$inst getName]/$pin and its original's pin are both open" }
        $iterm connect $net
        puts "joined [$inst getName]/$pin to [$net getName]"
    }
}

# cloned rib buffers: a column's read data gate whose registers stand both
# in the middle channel and in the band was cloned together with the rib
# buffer that drives it, and the clone, fed from the other region's rib,
# took 200 to 300 ps more than its neighbours after global routing. Each
# load of such a clone moves to the leaf net of the nearest register of its
# own region's tree, and the clone is removed
proc ungated {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] > 0}] }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

proc leaf_nets_by_region {} {
    set leaves [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {![ungated $net]} continue
        lassign [centre [$inst findITerm CLK]] x y
        dict lappend leaves [region_of $y] [list $x $y $net]
    }
    return $leaves
}

set leaves [leaf_nets_by_region]
foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_clock_(south|middle|band)_} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre $iterm] x y
        set best ""
        set best_distance 0
        foreach leaf [dict get $leaves [region_of $y]] {
            lassign $leaf leaf_x leaf_y net
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "no leaf net near [[$iterm getInst] getName]" }
        $iterm disconnect
        $iterm connect $best
        puts [format "moved %s/%s from %s to %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$inst getName] [$best getName] [expr {$best_distance / double($units)}]]
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# trees for the cloned clock gates: clock_tree_synthesis splits a gate whose
# registers lie far apart (cts::TritonCTS::cloneClockGaters, which no option
# turns off) after it has collected the nets that it is given, so the
# clones' nets (clonenet_*) were left without a tree; a second call in the
# session of the first stops in its characterization (CTS-0065), so they
# get their trees here
set clones {}
foreach net [$block getNets] {
    if {![string match clonenet_* [$net getName]]} continue
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} { lappend clones [$net getName] }
}
puts "cloned clock gates: [llength $clones]"
if {[llength $clones]} {
    clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -dont_use_dummy_load -clk_nets [join $clones " "]
}
set_propagated_clock [all_clocks]

# worst clock pin slew of the registers and clock gates over SS and FF, and
# how many are above the 60 ps that sign-off allows at TT
proc report_clock_slew {label} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [all_registers -clock_pins]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > 60.0} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%s: clock pin slew at most %.1f ps (%s), %d of %d pins above 60 ps" $label $worst $worst_pin $over [llength $pins]]
}
estimate_parasitics -placement
report_clock_slew "trees and cloned gates' trees"

# the slices' clock pins, left open by the tree stage
set slice_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "voq_slice"} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne "NULL"} { error "[$inst getName]/clk is connected before its branch is built" }
    lappend slice_clocks $iterm
}

# insertion delay of the slice's registers from its timing view, midway
# between the earliest and the latest rising clock tree path, as the mean
# arrival of the top's registers is counted
proc slice_insertion {corner} {
    set file [open $::env(BLOCK_LIBS_$corner)]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1([pn])s"} $text -> unit]} { error "no time unit in $::env(BLOCK_LIBS_$corner)" }
    set values {}
    foreach side {min max} {
        set pattern ${side}_clock_tree_path
        append pattern {;\s*cell_rise\(\w*\)\s*\{\s*values\("([0-9.eE+-]+)"\);}
        if {![regexp $pattern $text -> value]} {
            error "no $side clock tree path in $::env(BLOCK_LIBS_$corner)"
        }
        lappend values $value
    }
    set value [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
    return [expr {$unit eq "n" ? 1000.0 * $value : $value}]
}
set insertion [dict create]
foreach corner {SS FF} {
    dict set insertion $corner [slice_insertion $corner]
    puts [format "slice insertion delay at %s: %.1f ps" $corner [dict get $insertion $corner]]
}

# slices' branch: a root buffer beside the clock pin, a trunk up the middle
# channel, a buffer for each row there and one for each pair of slices
# midway between their clock pins, so that each row is an H of its own
set slice_pins [dict create]
foreach iterm $slice_clocks {
    dict set slice_pins [[$iterm getInst] getName] $iterm
}
set branch [add_buffer slice_clock_root BUFx12_ASAP7_75t_L $pin_x $base_y $clock_net]
set branch [add_buffer slice_clock_trunk_0 BUFx12_ASAP7_75t_L $pin_x [expr {($base_y + $middle_y) / 2}] $branch]
set rows [dict create lower $branch]
set branch [add_buffer slice_clock_trunk_1 BUFx12_ASAP7_75t_L $pin_x $middle_y $branch]
set branch [add_buffer slice_clock_trunk_2 BUFx12_ASAP7_75t_L $pin_x [expr {($middle_y + $band_y) / 2}] $branch]
dict set rows upper $branch
foreach {row first} {lower 4 upper 0} {
    set row_y [expr {[lindex [centre [dict get $slice_pins u_slice_$first]] 1] + 4 * $units}]
    set row_net [add_buffer slice_clock_$row BUFx12_ASAP7_75t_L $pin_x $row_y [dict get $rows $row]]
    foreach {half pair} [list west [list $first [expr {$first + 1}]] east [list [expr {$first + 2}] [expr {$first + 3}]]] {
        set pins [lmap s $pair {dict get $slice_pins u_slice_$s}]
        set x [expr {([lindex [centre [lindex $pins 0]] 0] + [lindex [centre [lindex $pins 1]] 0]) / 2}]
        set pair_net [add_buffer slice_clock_${row}_$half BUFx8_ASAP7_75t_L $x $row_y $row_net]
        foreach iterm $pins { $iterm connect $pair_net }
    }
}
legalize
estimate_parasitics -placement
constrain_built_tree

# arrival at a pin in ps, midway between early and late, at one corner
proc arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [expr {1e12 * [dict get $times core_clk $corner]}]
}

# the slices' registers against the top's: each slice's clock pin arrival
# plus its insertion delay, less the mean arrival at the top's registers
proc slice_offsets {corner} {
    global insertion
    set mean [mean_clock_arrival core_clk $corner]
    set offsets {}
    for {set s 0} {$s < 8} {incr s} {
        lappend offsets [expr {[arrival u_slice_$s/clk $corner] + [dict get $insertion $corner] - $mean}]
    }
    return $offsets
}

proc report_balance {label} {
    foreach corner {SS FF} {
        set offsets [slice_offsets $corner]
        puts [format "%s, %s: top registers at %.1f ps, slice registers %s ps from them" $label $corner \
            [mean_clock_arrival core_clk $corner] [join [lmap value $offsets {format %+.1f $value}] " "]]
    }
}
report_balance "trees as built"

# the regions' registers are set within the tolerance of the latest
# region's mean by delay buffers at their own roots
proc region_means {corner} {
    set sums [dict create]
    set counts [dict create]
    dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set region [region_of [$box yCenter]]
        dict incr counts $region
        dict set sums $region [expr {([dict exists $sums $region] ? [dict get $sums $region] : 0) + 1e12 * [dict get $corners $corner]}]
    }
    return [dict map {region sum} $sums { expr {$sum / [dict get $counts $region]} }]
}

# delay buffers set each region, and then each slice, within a tolerance
# of the top's registers at SS; a buffer adds about 20 ps, so the first
# rounds insert as many as the gap holds and the tolerances exceed half a
# buffer, which keeps the sides from taking turns
set region_tolerance 24
set late_tolerance 12
set early_tolerance 12
set delay_cell BUFx2_ASAP7_75t_R
set inserted 0
set step 20.0

proc pin_location {name} {
    set box [[[ord::get_db_block] findITerm $name] getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc insert_delay {load_pin count} {
    global delay_cell inserted
    for {set n 0} {$n < $count} {incr n} {
        insert_buffer -load_pins [get_pins $load_pin] -buffer_cell $delay_cell -location [pin_location $load_pin] \
            -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
        incr inserted
    }
}

proc balance {} {
    global step region_tolerance late_tolerance early_tolerance
    # regions, each at its own root
    for {set round 1} {$round <= 20} {incr round} {
        set means [region_means SS]
        puts "round $round, region means at SS: $means"
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set counts [dict create]
        dict for {region mean} $means {
            if {$mean < $latest - $region_tolerance} {
                dict set counts $region [expr {max(1, int(($latest - $mean) / $step))}]
                insert_delay clock_$region/A [dict get $counts $region]
            }
        }
        if {![dict size $counts]} break
        estimate_parasitics -placement
        set region [lindex [dict keys $counts] 0]
        set gained [expr {[dict get [region_means SS] $region] - [dict get $means $region]}]
        set step [expr {min(60.0, max(5.0, $gained / [dict get $counts $region]))}]
    }

    # slices: the register trunk while any slice is late, then each early
    # slice at its clock pin
    for {set round 1} {$round <= 20} {incr round} {
        set offsets [slice_offsets SS]
        puts "round $round, slices at SS: [lmap value $offsets {format %+.1f $value}]"
        set latest [tcl::mathfunc::max {*}$offsets]
        if {$latest > $late_tolerance} {
            set count [expr {max(1, int($latest / $step))}]
            insert_delay clock_trunk_0/A $count
            estimate_parasitics -placement
            set gained [expr {$latest - [tcl::mathfunc::max {*}[slice_offsets SS]]}]
            set step [expr {min(60.0, max(5.0, $gained / $count))}]
            continue
        }
        set changed 0
        for {set s 0} {$s < 8} {incr s} {
            set offset [lindex $offsets $s]
            if {$offset < -$early_tolerance} {
                insert_delay u_slice_$s/clk [expr {max(1, int(-$offset / $step))}]
                set changed 1
            }
        }
        if {!$changed} break
        estimate_parasitics -placement
    }
}
balance
puts "$inserted delay buffers inserted"
legalize
estimate_parasitics -placement
constrain_built_tree
report_balance "balanced"
report_stage 4_2_balanced

# slew and capacitance with scan_en free, since the repair passes over a
# constant net
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns 0 -max_passes 50

# the repairs buffer the clock's slowest sinks and move its buffers, so the
# balance is set again before hold is repaired
connect_supplies
legalize
estimate_parasitics -placement
balance
legalize
estimate_parasitics -placement
report_balance "balanced again"

# hold at SS and FF, with scan_en free so that the shift paths are repaired
# too; scan_en itself is constant in each mode. The shift paths between
# gated and ungated branches missed by up to 260 ps and the repair stopped
# at its buffer limit (RSZ-0060, 12,340 buffers, -152 ps left), so the stage
# goes on with what it reached and reports the rest
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 10 -allow_setup_violations} message]} {
    puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]

connect_supplies
legalize
check_placement -verbose
estimate_parasitics -placement
report_balance "repaired"
report_clock_slew "repaired"
report_stage 4_cts

finish_stage 4_cts
