source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/top/legalize.tcl
source $::env(PROJECT_ROOT)/flow/supplies.tcl
source $::env(PROJECT_ROOT)/flow/corners.tcl

open_corners $build/3_4_chains.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# the clock's macro sinks are the eight slices; the top holds no SRAM, and
# one would need its clock pin on the register tree as in the slice
set slice_clocks {}
set srams {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "voq_slice"} { lappend slice_clocks $iterm } else { lappend srams $iterm }
}
puts "clock sinks: [llength $slice_clocks] slice clock pins, [llength $srams] SRAM clock pins"
if {[llength $srams] || [llength $slice_clocks] != 8} { error "the top's clock reaches other macros than the eight slices" }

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

# the slices' clock pins leave the net until the register trees are built,
# and then reach it over a branch of their own; left on it, the tree
# builder put them on one tree with the clock gates and delayed the
# registers by 2 ns to balance them
foreach iterm $slice_clocks {
    $iterm disconnect
}

proc add_buffer {name master_name x y input_net} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# register trunk: the clock pin stands at the foot of the middle channel,
# and buffers up that channel feed three regions of their own, the south
# channel, the channel between the slice rows with the lower row's column
# registers, and the band; an H-tree over the whole die put its branch
# buffers beside the slices, 700 um from their leaves (2.4 ns of slew)
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [$pin_box xCenter]
set base_y [expr {[$pin_box yMax] + 2 * $units}]
set lower_top [[[find_instance u_slice_4] getBBox] yMax]
set upper_bottom [[[find_instance u_slice_0] getBBox] yMin]
set upper_top [[[find_instance u_slice_0] getBBox] yMax]
set middle_y [expr {$lower_top + 6 * $units}]
set band_y [expr {$upper_top + 6 * $units}]

set trunk [add_buffer clock_trunk_0 BUFx12_ASAP7_75t_L $pin_x $base_y $clock_net]
set south [add_buffer clock_south BUFx12_ASAP7_75t_L $pin_x $base_y $trunk]
set trunk [add_buffer clock_trunk_1 BUFx12_ASAP7_75t_L $pin_x [expr {($base_y + $middle_y) / 2}] $trunk]
set trunk [add_buffer clock_trunk_2 BUFx12_ASAP7_75t_L $pin_x $middle_y $trunk]
set middle [add_buffer clock_middle BUFx12_ASAP7_75t_L $pin_x $middle_y $trunk]
set trunk [add_buffer clock_trunk_3 BUFx12_ASAP7_75t_L $pin_x [expr {($middle_y + $band_y) / 2}] $trunk]
set band [add_buffer clock_band BUFx12_ASAP7_75t_L $pin_x $band_y $trunk]

# the channel between the rows is 12 um high and 884 um long, and the tree
# builder left leaves there on 900 ps of slew, so it gets an H along its
# length by hand: from its root a buffer at each quarter, and from each of
# those one at each eighth, whose nets the tree builder takes on
set die_width [[$block getDieArea] dx]
set ribs {}
foreach {side sign} {west -1 east 1} {
    set quarter_x [expr {$pin_x + $sign * $die_width / 4}]
    set quarter [add_buffer clock_middle_$side BUFx12_ASAP7_75t_L $quarter_x $middle_y $middle]
    foreach {part offset} {near -1 far 1} {
        set x [expr {$quarter_x + $sign * $offset * $die_width / 8}]
        lappend ribs [list $x [add_buffer clock_middle_${side}_$part BUFx12_ASAP7_75t_L $x $middle_y $quarter]]
    }
}
proc nearest_rib {x} {
    global ribs
    set best [lindex $ribs 0]
    foreach rib $ribs {
        if {abs([lindex $rib 0] - $x) < abs([lindex $best 0] - $x)} { set best $rib }
    }
    return [lindex $best 1]
}

# each sink joins the region that it stands in, the upper row's channels
# counting to the band
set region_nets [dict create south $south middle $middle band $band]
proc region_of {y} {
    global lower_top upper_bottom upper_top
    if {$y < ($lower_top + 0) / 2} { return south }
    if {$y < ($upper_bottom + $upper_top) / 2} { return middle }
    return band
}

# a sink in a channel between or beside the slices joins a buffer of its
# own at the channel's end in its region, since the region's tree clustered
# such a sink with others 540 um away (2.2 ns of slew)
set region_y [dict create south $base_y middle $middle_y band $band_y]
set lower_bottom [[[find_instance u_slice_4] getBBox] yMin]
set edges [list [[$block getDieArea] xMin] [[$block getDieArea] xMax]]
foreach s {0 1 2 3} {
    lappend edges [[[find_instance u_slice_$s] getBBox] xMin] [[[find_instance u_slice_$s] getBBox] xMax]
}
set edges [lsort -integer $edges]
set channels {}
foreach {west east} $edges {
    lappend channels [expr {($west + $east) / 2}]
}

proc in_row_band {y} {
    global lower_bottom lower_top upper_bottom upper_top
    return [expr {$y <= $lower_bottom || ($y >= $lower_top && $y <= $upper_bottom) || $y >= $upper_top}]
}

set moved [dict create]
set channel_nets [dict create]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] eq "clock_trunk_0"} continue
    lassign [centre $iterm] x y
    set region [region_of $y]
    set net [dict get $region_nets $region]
    if {![in_row_band $y]} {
        set best 0
        for {set c 1} {$c < [llength $channels]} {incr c} {
            if {abs([lindex $channels $c] - $x) < abs([lindex $channels $best] - $x)} { set best $c }
        }
        set key ${region}_$best
        if {![dict exists $channel_nets $key]} {
            set feed [expr {$region eq "middle" ? [nearest_rib [lindex $channels $best]] : $net}]
            dict set channel_nets $key [add_buffer clock_channel_$key BUFx8_ASAP7_75t_L [lindex $channels $best] \
                [dict get $region_y $region] $feed]
        }
        set net [dict get $channel_nets $key]
        dict incr moved channels
    } elseif {$region eq "middle"} {
        set net [nearest_rib $x]
    }
    $iterm disconnect
    $iterm connect $net
    dict incr moved $region
}
puts "clock sinks by region: $moved, [dict size $channel_nets] channel buffers"

# the trees of the regions and of every gated clock; the builder gives a
# tree only to the nets listed, and reads the list as one string of names,
# since a Tcl list would brace the names that hold brackets
set tree_nets [lmap net [concat $south $band [lmap rib $ribs {lindex $rib 1}] [dict values $channel_nets]] {$net getName}]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
legalize
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -clk_nets [join $tree_nets " "]
set_propagated_clock [all_clocks]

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
report_stage 4_1_tree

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
report_stage 4_cts

finish_stage 4_cts
