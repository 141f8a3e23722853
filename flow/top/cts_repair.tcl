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
# midway between their clock pins, so that each row is an H of its own, and
# a buffer at each slice's clock pin; the pin presents 18 fF in the placed
# slice's view, so delay cells driving it directly would take two to three
# times their delay into a BUFx12 and would change the pair buffer's load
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
        foreach s $pair iterm $pins {
            $iterm connect [add_buffer slice_clock_$s BUFx12_ASAP7_75t_L [lindex [centre $iterm] 0] $row_y $pair_net]
        }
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

# mean arrival at the registers of each region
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

# the plan's figures at SS: each region's mean within 12 ps of the latest
# region's, and each slice's registers from 12 ps before to 8 ps after the
# mean of the top's registers
set region_tolerance 12
set late_tolerance 8
set early_tolerance 12

# a point is left alone only when it lies this far inside its tolerance,
# since the repairs that follow move the arrivals a little; each round is
# measured legalized, since cells inserted in a blocked channel or over a
# slice move when legalized, which took the regions from 7 to 65 ps apart
# after a loop that measured before legalizing
set guard 2.0

# delay cells, each with its delay at SS from the Liberty, taken with a
# 60 ps slew at its input ahead of a BUFx12 and counting the change in the
# BUFx12's delay. One BUFx2 in RVT adds about 32 ps, more than the regions
# may spread, so a point takes BUFx2 cells for the bulk and ends on the
# cell of this list nearest the rest; the steps lie 1.4 to 6.6 ps apart
set ladder {
    BUFx6f_ASAP7_75t_SL 10.4
    BUFx4f_ASAP7_75t_SL 11.8
    BUFx2_ASAP7_75t_SL 14.7
    BUFx3_ASAP7_75t_L 18.1
    BUFx2_ASAP7_75t_L 20.7
    BUFx4_ASAP7_75t_SL 23.5
    BUFx3_ASAP7_75t_R 28.4
    BUFx2_ASAP7_75t_R 31.9
    BUFx5_ASAP7_75t_R 37.2
    BUFx4_ASAP7_75t_R 43.8
}
set coarse_cell BUFx2_ASAP7_75t_R
set inserted 0

# at each point (a region's root, the register trunk, a slice's buffer)
# its delay cells from the driver to the load, their delay by the list, and
# the delay that the timer gave per ps of the list at the point's last change
set cells [dict create]
set planned [dict create]
set scale [dict create]

proc pin_location {name} {
    set box [[[ord::get_db_block] findITerm $name] getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

# insert_buffer stops with EST-0104 after a cell has been removed or
# swapped by odb until the parasitics are estimated again
set edited 0

proc set_delay {load_pin delay} {
    global ladder coarse_cell cells planned inserted edited
    set have [expr {[dict exists $cells $load_pin] ? [dict get $cells $load_pin] : {}}]
    set smallest [lindex $ladder 1]
    set coarse [dict get $ladder $coarse_cell]
    set wanted {}
    if {$delay >= $smallest / 2} {
        set count [expr {max(0, int(floor(($delay - $smallest) / $coarse)))}]
        set rest [expr {$delay - $count * $coarse}]
        set nearest ""
        dict for {master value} $ladder {
            if {$nearest eq "" || abs($value - $rest) < abs([dict get $ladder $nearest] - $rest)} { set nearest $master }
        }
        set wanted [concat [lrepeat $count $coarse_cell] $nearest]
    }

    # cells nearest the load are taken out, the others given the wanted
    # masters, and new ones inserted at the load
    while {[llength $have] > [llength $wanted]} {
        set inst [lindex $have end]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set have [lrange $have 0 end-1]
        set edited 1
    }
    foreach inst $have master [lrange $wanted 0 [expr {[llength $have] - 1}]] {
        if {[[$inst getMaster] getName] eq $master} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        set edited 1
    }
    foreach master [lrange $wanted [llength $have] end] {
        if {$edited} {
            estimate_parasitics -placement
            set edited 0
        }
        insert_buffer -load_pins [get_pins $load_pin] -buffer_cell $master -location [pin_location $load_pin] \
            -buffer_name clock_delay_$inserted -net_name clock_delay_net_$inserted
        lappend have [[[[[ord::get_db_block] findITerm $load_pin] getNet] getFirstOutput] getInst]
        incr inserted
    }
    dict set cells $load_pin $have
    dict set planned $load_pin [tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap master $wanted {dict get $ladder $master}]]]
}

# move a point later by error ps, or earlier where it is negative; the
# point's delay by the list before and after, if it changed
proc adjust {load_pin error} {
    global planned scale
    set delay [expr {[dict exists $planned $load_pin] ? [dict get $planned $load_pin] : 0.0}]
    set factor [expr {[dict exists $scale $load_pin] ? [dict get $scale $load_pin] : 1.0}]
    set_delay $load_pin [expr {max(0.0, $delay + $error / $factor)}]
    if {[dict get $planned $load_pin] == $delay} { return {} }
    return [list $delay [dict get $planned $load_pin]]
}

proc has_delay {load_pin} {
    global planned
    return [expr {[dict exists $planned $load_pin] && [dict get $planned $load_pin] > 0}]
}

# the timer's delay per ps of the list, from a point's arrival before and
# after its change
proc learn {load_pin change before after} {
    global scale
    lassign $change old new
    if {abs($new - $old) < 3.0} return
    dict set scale $load_pin [expr {min(2.0, max(0.3, ($after - $before) / ($new - $old)))}]
}

# every region, the latest too, is brought near a common target half the
# tolerance after the latest region's mean, at its own root; the smallest
# cell adds about as much as the regions may spread, so a region can be
# trimmed to the target only once it holds a cell
proc balance_regions {} {
    global region_tolerance guard
    set means [region_means SS]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    if {$latest - $earliest <= $region_tolerance - 2 * $guard} return
    set target [expr {$latest + $region_tolerance / 2.0}]
    set reach [expr {$region_tolerance / 2.0 - $guard}]
    set changes [dict create]
    for {set round 1} {$round <= 20} {incr round} {
        dict for {region change} $changes {
            learn clock_$region/A $change [dict get $before $region] [dict get $means $region]
        }
        puts "round $round, region means at SS: $means"
        set changes [dict create]
        dict for {region mean} $means {
            if {abs($mean - $target) <= $reach} continue
            set change [adjust clock_$region/A [expr {$target - $mean}]]
            if {[llength $change]} { dict set changes $region $change }
        }
        if {![dict size $changes]} break
        legalize
        estimate_parasitics -placement
        set before $means
        set means [region_means SS]
    }
}

# absolute arrival at the top's registers and at each slice's, at SS; the
# mean comes first, since it brings the timer up to date for the arrivals
proc slice_arrivals {} {
    global insertion
    set mean [mean_clock_arrival core_clk SS]
    set arrivals {}
    for {set s 0} {$s < 8} {incr s} {
        lappend arrivals [expr {[arrival u_slice_$s/clk SS] + [dict get $insertion SS]}]
    }
    return [list $mean $arrivals]
}

# the register trunk moves the top's registers later while a slice without
# delay cells of its own is late; then each slice outside its tolerance is
# brought to the middle of it ahead of its clock pin's buffer
proc balance_slices {} {
    global late_tolerance early_tolerance guard
    set middle [expr {($late_tolerance - $early_tolerance) / 2.0}]
    lassign [slice_arrivals] mean arrivals
    set changes [dict create]
    for {set round 1} {$round <= 20} {incr round} {
        dict for {point change} $changes {
            if {$point eq "clock_trunk_0/A"} {
                learn $point $change $mean_before $mean
            } else {
                regexp {^slice_clock_([0-7])/} $point -> s
                learn $point $change [lindex $arrivals_before $s] [lindex $arrivals $s]
            }
        }
        set offsets [lmap value $arrivals {expr {$value - $mean}}]
        puts "round $round, slices at SS: [lmap value $offsets {format %+.1f $value}]"
        set changes [dict create]
        set late {}
        for {set s 0} {$s < 8} {incr s} {
            set offset [lindex $offsets $s]
            if {$offset > $late_tolerance - $guard && ![has_delay slice_clock_$s/A]} { lappend late $offset }
        }
        if {[llength $late]} {
            set change [adjust clock_trunk_0/A [expr {[tcl::mathfunc::max {*}$late] - $middle}]]
            if {[llength $change]} { dict set changes clock_trunk_0/A $change }
        } else {
            for {set s 0} {$s < 8} {incr s} {
                set offset [lindex $offsets $s]
                if {$offset >= -$early_tolerance + $guard && $offset <= $late_tolerance - $guard} continue
                set change [adjust slice_clock_$s/A [expr {$middle - $offset}]]
                if {[llength $change]} { dict set changes slice_clock_$s/A $change }
            }
        }
        if {![dict size $changes]} break
        legalize
        estimate_parasitics -placement
        set mean_before $mean
        set arrivals_before $arrivals
        lassign [slice_arrivals] mean arrivals
    }
}

# whether the plan's figures are met, at SS
proc report_tolerances {label} {
    global region_tolerance late_tolerance early_tolerance
    set means [dict values [region_means SS]]
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set offsets [slice_offsets SS]
    set earliest [tcl::mathfunc::min {*}$offsets]
    set latest [tcl::mathfunc::max {*}$offsets]
    set met [expr {$spread <= $region_tolerance && $earliest >= -$early_tolerance && $latest <= $late_tolerance}]
    puts [format "%s at SS: region means within %.1f ps of the latest (%d allowed), slices %+.1f to %+.1f ps from the top's registers (%+d to %+d allowed)%s" \
        $label $spread $region_tolerance $earliest $latest -$early_tolerance $late_tolerance [expr {$met ? "" : ", MISSED"}]]
}

# the delay cells are held in place between balances: the trunk's chain of
# 18 cells, legalized again beside the hold buffers, took 16 ps more and
# left the slices 15 to 21 ps early
proc hold_cells {status} {
    global cells
    foreach chain [dict values $cells] {
        foreach inst $chain { $inst setPlacementStatus $status }
    }
}

proc balance {} {
    hold_cells PLACED
    balance_regions
    balance_slices
    hold_cells FIRM
}
balance
puts "$inserted delay cells inserted"
legalize
estimate_parasitics -placement
constrain_built_tree
report_balance "balanced"
report_tolerances "balanced"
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
report_tolerances "balanced again"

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
