source $::env(PROJECT_ROOT)/flow/common.tcl

read_physical
read_libraries SS
read_verilog $::env(NETLIST)
link_design norwood_voq
read_constraints

# outline from the slice: two rows of four slices under a 112 um band, with
# channels of 12 um across and 11.88 um (44 rows) up between them and at the
# edges, so that every slice stands on whole rows and on the M5 pin tracks;
# the south channel can be a few rows less
set slice_master [[ord::get_db] findMaster voq_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set channel_x 12.0
set channel_y 11.88
set band 112.05

# the global router's gcells are 0.57 um squares from the die's corner; with
# a slice's north edge on a gcell boundary, each pin's gcell lies wholly
# inside the slice, and a pin beside an M7 strap there finds no track out, so
# the south channel gives up rows until the north edges of both rows lie at
# least a pin's depth into a gcell
set gcell 0.57
set pin_depth 0.0
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_depth [expr {max($pin_depth, $slice_height - [microns [$box yMin]])}]
        }
    }
}
set south_channel $channel_y
while 1 {
    set lower_top [expr {$south_channel + $slice_height}]
    set upper_top [expr {$lower_top + $channel_y + $slice_height}]
    set clear 1
    foreach edge [list $lower_top $upper_top] {
        set into [expr {$edge - $gcell * floor($edge / $gcell + 1e-6)}]
        if {$into < $pin_depth - 1e-6} { set clear 0 }
    }
    if {$clear} break
    set south_channel [expr {$south_channel - 0.27}]
    if {$south_channel < 10.0} { error "no south channel puts the slices' north edges inside a gcell" }
}
puts [format "south channel %.2f um, slice pins %.3f um deep" $south_channel $pin_depth]

set width [expr {4 * $slice_width + 5 * $channel_x}]
set height [expr {2 * $slice_height + $south_channel + $channel_y + $band}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# slices 0 to 3 in the upper row and 4 to 7 below, west to east, all R0
foreach index {0 1 2 3 4 5 6 7} {
    set inst [find_instance u_slice_$index]
    set column [expr {$index % 4}]
    set row [expr {$index < 4 ? 1 : 0}]
    set x [expr {$channel_x + $column * ($slice_width + $channel_x)}]
    set y [expr {$south_channel + $row * ($slice_height + $channel_y)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# keep-out for the core's repair fuse bank, 40 um square, centred a third of
# the way along the north edge with its north side 60 um below that edge
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout [list [expr {$width / 3 - 20}] [expr {$height - 100}] [expr {$width / 3 + 20}] [expr {$height - 60}]]
lassign [lmap value $keepout {expr {round($value * $units)}}] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}

# no top cell in the channels beside the slices: no wire turns east or west
# over a slice, so a cell there reaches its loads only along its channel, and
# the placer had put buffers there whose nets ran straight across the
# neighbouring slices; the middle channel keeps a window halfway up each row
# for the buffers of the clock trunk
set window 10.0
foreach first {0 4} {
    set row_box [[find_instance u_slice_$first] getBBox]
    set row_y0 [microns [$row_box yMin]]
    set row_y1 [microns [$row_box yMax]]
    set row_middle [expr {($row_y0 + $row_y1) / 2}]
    set edges [list 0.0]
    foreach column {0 1 2 3} {
        set box [[find_instance u_slice_[expr {$first + $column}]] getBBox]
        lappend edges [microns [$box xMin]] [microns [$box xMax]]
    }
    lappend edges $width
    set spans {}
    foreach {west east} $edges column {0 1 2 3 4} {
        if {$column == 2} {
            lappend spans [list $west $row_y0 $east [expr {$row_middle - $window / 2}]]
            lappend spans [list $west [expr {$row_middle + $window / 2}] $east $row_y1]
        } else {
            lappend spans [list $west $row_y0 $east $row_y1]
        }
    }
    foreach span $spans {
        odb::dbBlockage_create $block {*}[lmap value $span {expr {round($value * $units)}}]
    }
}

# pin sites on the band's part of the east and west edges: every third track
# of M4 and M6, from the north
set band_bottom [expr {$height - $band}]
set sites {}
foreach {layer offset pitch} {M4 0.012 0.048 M6 0.016 0.064} {
    set step [expr {3 * $pitch}]
    for {set k [expr {int(ceil(($band_bottom + 0.5 - $offset) / $step))}]} {$offset + $k * $step < $height - 0.5} {incr k} {
        lappend sites [list [expr {$offset + $k * $step}] $layer]
    }
}
set sites [lsort -real -decreasing -index 0 $sites]

proc bits {name} {
    set found {}
    foreach port [get_ports -quiet ${name}*] {
        set bit [get_full_name $port]
        regexp {^([^\[]+)} $bit -> base
        if {$base eq $name} { lappend found $bit }
    }
    if {![llength $found]} { error "no port $name" }
    return [lsort -dictionary $found]
}

proc place_side_pin {name site side} {
    global width
    lassign $site y layer
    set size [dict get {M4 {0.192 0.024} M6 {0.256 0.032}} $layer]
    set half [expr {[lindex $size 0] / 2}]
    set x [expr {$side eq "west" ? $half : $width - $half}]
    place_pin -pin_name $name -layer $layer -pin_size $size -location [list $x $y]
}

# requests on the east edge in lane order, each lane on its own run of sites
set lane_sites [expr {[llength $sites] / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
    set names [list req_valid\[$lane\] req_ready\[$lane\]]
    for {set bit 0} {$bit < 144} {incr bit} { lappend names req_data\[[expr {144 * $lane + $bit}]\] }
    set site [expr {$lane * $lane_sites}]
    foreach name $names {
        place_side_pin $name [lindex $sites $site] east
        incr site
    }
}

# reset, scan and enqueue streams on the west edge, on every other site
set names [concat rst_n scan_en [bits scan_in] [bits scan_out]]
for {set stream 0} {$stream < 8} {incr stream} {
    lappend names enq_valid\[$stream\] enq_ready\[$stream\]
    for {set bit 0} {$bit < 56} {incr bit} { lappend names enq_data\[[expr {56 * $stream + $bit}]\] }
}
set step [expr {[llength $sites] / [llength $names]}]
set site 0
foreach name $names {
    place_side_pin $name [lindex $sites $site] west
    incr site $step
}

# clock in the middle of the south edge, grants on either side, M5
set names [concat [bits gnt_valid] [bits gnt_ready] [lrange [bits gnt_data] 0 11] clk [lrange [bits gnt_data] 12 end]]
set track [expr {int(($width / 2 - 0.012) / 0.048) - 4 * 14}]
foreach name $names {
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} -location [list [expr {0.012 + $track * 0.048}] 0.096]
    incr track 4
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: $unplaced" }

# rows are cut around the keep-out and the blocked channels here, since the
# tap insertion cuts them only around instances, and the placement check
# fails on a tap left in a blocked row
foreach row [$block getRows] {
    set box [$row getBBox]
    set blocked {}
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
        if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} continue
        lappend blocked [list [$area xMin] [$area xMax]]
    }
    if {![llength $blocked]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set start $row_x
    set piece 0
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $row_end $row_end]]] {
        lassign $span west east
        set sites [expr {($west - $start) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$piece $site $start $row_y $orientation HORIZONTAL $sites $site_width
            incr piece
        }
        set next [expr {$row_x + (($east - $row_x + $site_width - 1) / $site_width) * $site_width}]
        if {$next > $start} { set start $next }
    }
}

# taps, with rows cut around the slices as well
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

report_design_area
finish_stage 2_floorplan
