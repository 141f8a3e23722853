read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set file [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
    global units
    return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

puts $file [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[string match SDFH* [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    puts $file [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
    puts $file [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { puts $file [box_line pin $box] }
    }
}
close $file
