source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/top/legalize.tcl
source $::env(PROJECT_ROOT)/flow/supplies.tcl
source $::env(PROJECT_ROOT)/flow/corners.tcl

open_corners $build/3_4_chains.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source $::env(PROJECT_ROOT)/flow/top/clock.tcl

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

# the slices' clock pins leave the net until the register trees are built,
# and then reach it over a branch of their own; left on it, the tree
# builder put them on one tree with the clock gates and delayed the
# registers by 2 ns to balance them
foreach iterm $slice_clocks {
    $iterm disconnect
}

# register trunk: the clock pin stands at the foot of the middle channel,
# and buffers up that channel feed three regions of their own, the south
# channel, the channel between the slice rows with the lower row's column
# registers, and the band; an H-tree over the whole die put its branch
# buffers beside the slices, 700 um from their leaves (2.4 ns of slew)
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
# those one at each eighth, whose nets the tree builder takes on. The band
# gets the same H in the channel below the keep-out, since its own tree hung
# the request registers at the east end on a branch buffer 470 um west of
# them (1.3 ns of slew at their leaf buffers)
set die_width [[$block getDieArea] dx]
proc add_ribs {region root y} {
    global pin_x die_width
    set ribs {}
    foreach {side sign} {west -1 east 1} {
        set quarter_x [expr {$pin_x + $sign * $die_width / 4}]
        set quarter [add_buffer clock_${region}_$side BUFx12_ASAP7_75t_L $quarter_x $y $root]
        foreach {part offset} {near -1 far 1} {
            set x [expr {$quarter_x + $sign * $offset * $die_width / 8}]
            lappend ribs [list $x [add_buffer clock_${region}_${side}_$part BUFx12_ASAP7_75t_L $x $y $quarter]]
        }
    }
    return $ribs
}
set ribs [dict create middle [add_ribs middle $middle $middle_y] band [add_ribs band $band $band_y]]

proc nearest_rib {region x} {
    global ribs
    set best [lindex [dict get $ribs $region] 0]
    foreach rib [dict get $ribs $region] {
        if {abs([lindex $rib 0] - $x) < abs([lindex $best 0] - $x)} { set best $rib }
    }
    return [lindex $best 1]
}

# each sink joins the region that it stands in, the upper row's channels
# counting to the band
set region_nets [dict create south $south middle $middle band $band]

# a sink in a channel between or beside the slices joins a buffer of its
# own at the channel's end in its region, since the region's tree clustered
# such a sink with others 540 um away (2.2 ns of slew)
set region_y [dict create south $base_y middle $middle_y band $band_y]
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
            set feed [expr {$region eq "south" ? $net : [nearest_rib $region [lindex $channels $best]]}]
            dict set channel_nets $key [add_buffer clock_channel_$key BUFx8_ASAP7_75t_L [lindex $channels $best] \
                [dict get $region_y $region] $feed]
        }
        set net [dict get $channel_nets $key]
        dict incr moved channels
    } elseif {$region ne "south"} {
        set net [nearest_rib $region $x]
    }
    $iterm disconnect
    $iterm connect $net
    dict incr moved $region
}
puts "clock sinks by region: $moved, [dict size $channel_nets] channel buffers"

# the trees of the regions and of every gated clock; the builder gives a
# tree only to the nets listed, and reads the list as one string of names,
# since a Tcl list would brace the names that hold brackets
set rib_nets [lmap rib [concat {*}[dict values $ribs]] {lindex $rib 1}]
set tree_nets [lmap net [concat $south $rib_nets [dict values $channel_nets]] {$net getName}]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
legalize
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -clk_nets [join $tree_nets " "]

finish_stage 4_1_tree
