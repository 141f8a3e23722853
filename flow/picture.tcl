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

# clock nets as lines from each driver to its sinks
if {[info exists ::env(PICTURE_CLOCK)]} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver {}
        set sinks {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set point [list [expr {[$box xCenter] / $units}] [expr {[$box yCenter] / $units}]]
            if {[$iterm isOutputSignal]} { set driver $point } else { lappend sinks $point }
        }
        if {$driver eq ""} continue
        foreach sink $sinks {
            puts $file [format "link %.3f %.3f %.3f %.3f" {*}$driver {*}$sink]
        }
    }
}

# gcells with overflow from the global router's congestion report
if {[info exists ::env(PICTURE_CONGESTION)]} {
    set report [open $::env(PICTURE_CONGESTION)]
    foreach line [split [read $report] "\n"] {
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            puts $file "congestion $x0 $y0 $x1 $y1"
        }
    }
    close $report
}
close $file
