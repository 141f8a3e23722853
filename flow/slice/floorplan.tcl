source $::env(PROJECT_ROOT)/flow/common.tcl

read_physical
read_libraries SS
read_verilog $::env(NETLIST)
link_design voq_slice
read_constraints

# outline for 55% utilization with revision aging after the routing
# stages, as derived in the plan; 52.6 um wider than tall, so that the top
# comes out at 2:1; on whole sites and M5 tracks across, whole rows up
set width [expr {593 * 0.432}]
set height [expr {754 * 0.27}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]

# banks along the south edge in two pairs; an outer bank's pins face the
# channel of its pair and an inner bank's face the core, since only M6 crosses
# a bank from west to east and every wire of an inner bank whose pins faced
# the channel crossed it, which overflowed global routing there
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [microns [$bank_master getWidth]]
set bank_channel 30.0
set bank_y $core_bottom
set bank_x [list \
    $core_left \
    [expr {$core_left + $bank_width + $bank_channel}] \
    [expr {$core_right - 2 * $bank_width - $bank_channel}] \
    [expr {$core_right - $bank_width}]]
set bank_orientation {MY MY R0 R0}

# the bank number is the one in the instance path, u_bank_N or g_bank[N]
# (escaped in a flat netlist)
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 4} { error "expected 4 banks, found [llength $banks]" }
foreach inst $banks {
    if {![regexp {bank(?:_|\\?\[)([0-9]+)} [$inst getName] -> bank]} { error "no bank number in [$inst getName]" }
    place_macro -macro_name [$inst getName] \
        -location [list [lindex $bank_x $bank] $bank_y] \
        -orientation [lindex $bank_orientation $bank]
}

# open-word halves face one channel above the west bank pair, and the state
# macro faces east towards the unpacker
set regfile_master [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_channel 12.0
set regfile_y [expr {$bank_y + [microns [$bank_master getHeight]] + 4.32}]
set open_hi_x [expr {$core_left + $regfile_width + $regfile_channel}]
set state_x [expr {$open_hi_x + $regfile_width + 4.32}]
foreach {name x orientation} [list u_open_lo $core_left MY u_open_hi $open_hi_x R0 u_state $state_x MY] {
    set inst [find_instance *${name}.*]
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        error "[$inst getName] is not a fakeregfile_128x64"
    }
    place_macro -macro_name [$inst getName] -location [list $x $regfile_y] -orientation $orientation
}

# pins on the north edge, M5, in bus order from west to east
proc bus_bits {name} {
    set bits {}
    foreach port [get_ports -quiet ${name}*] {
        set bit [get_full_name $port]
        regexp {^([^\[]+)} $bit -> base
        if {$base eq $name} { lappend bits $bit }
    }
    if {![llength $bits]} { error "no port $name" }
    return [lsort -unique -dictionary $bits]
}

proc place_pin_group {names start end} {
    global height
    set track_offset 0.012
    set track_pitch 0.048
    set count [llength $names]
    if {$count == 0} { return }
    set step [expr {int(($end - $start) / $count / $track_pitch)}]
    if {$step < 2} { error "[llength $names] pins do not fit between $start and $end" }
    set track [expr {int(ceil(($start - $track_offset) / $track_pitch))}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} \
            -location [list [expr {$track_offset + $track * $track_pitch}] [expr {$height - 0.096}]]
        incr track $step
    }
}

set west_pins {}
foreach bus {scan_en scan_in rst_n cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata epoch enq_valid enq_ready enq_data} {
    lappend west_pins {*}[bus_bits $bus]
}
set middle_pins {}
foreach bus {gnt_valid gnt_ready clk gnt_data} {
    lappend middle_pins {*}[bus_bits $bus]
}
set east_pins {}
foreach bus {req_valid req_ready req_data scan_out} {
    lappend east_pins {*}[bus_bits $bus]
}

set west_start [expr {$core_left + 4.0}]
set centre [expr {$width / 2}]
place_pin_group $west_pins $west_start [expr {$centre - 6.0}]
place_pin_group $middle_pins [expr {$centre - 6.0}] [expr {$centre + 6.0}]
place_pin_group $east_pins [expr {$centre + 6.0}] [expr {$width - 4.0}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: $unplaced" }

# taps, with halos that keep a row segment with its own end taps beside every macro
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

report_design_area
finish_stage 2_floorplan
