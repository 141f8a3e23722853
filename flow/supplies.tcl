# supply pins off their net, as a cell added by a repair or the tree is
# until global_connect
proc open_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} { incr open }
        }
    }
    return $open
}

proc connect_supplies {} {
    global_connect
    set open [open_supply_pins]
    if {$open} { error "$open supply pins left open" }
}
