set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# clock buffers placed by hand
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

# clock pin, rows and the buffers' heights
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [$pin_box xCenter]
set base_y [expr {[$pin_box yMax] + 2 * $units}]
set lower_top [[[find_instance u_slice_4] getBBox] yMax]
set upper_bottom [[[find_instance u_slice_0] getBBox] yMin]
set upper_top [[[find_instance u_slice_0] getBBox] yMax]
set middle_y [expr {$lower_top + 6 * $units}]
set band_y [expr {$upper_top + 6 * $units}]
set lower_bottom [[[find_instance u_slice_4] getBBox] yMin]

# regions of the register tree
proc region_of {y} {
    global lower_top upper_bottom upper_top
    if {$y < ($lower_top + 0) / 2} { return south }
    if {$y < ($upper_bottom + $upper_top) / 2} { return middle }
    return band
}
