# hold repair at SS and FF with the shift paths, shared by the global routing
# stage and the ECOs: first by moving cells on the short paths to a slower
# threshold of the same footprint, which leaves their routes as they are
# (Cell Swaps and Sizing, section Why it matters), where the cell's setup
# slack covers the change, then by delay buffers for what the swaps left
# a cell's footprint, which a change of threshold keeps, with its routes
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

proc slower_threshold {master} {
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} { return $slower }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} { return $slower }
    return ""
}

proc repair_hold {hold_target setup_guard} {
    # each path's cells are read before any other query, since a query of
    # setup slack or a change of cell leaves the paths already found stale
    set swaps 0
    for {set round 1} {$round <= 8} {incr round} {
        set candidates {}
        foreach corner {FF SS} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_target \
                              -group_path_count 5000 -endpoint_path_count 1] {
                set cells {}
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] eq "output"} { lappend cells $pin }
                }
                lappend candidates $cells
            }
        }
        set chosen [dict create]
        foreach cells $candidates {
            set best {}
            set best_slack $setup_guard
            foreach pin $cells {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[regexp {^(SDF|DFF|ICG|TIE)} $master] || [slower_threshold $master] eq ""} continue
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack > $best_slack} {
                    set best $cell
                    set best_slack $slack
                }
            }
            if {$best ne ""} { dict set chosen [get_full_name $best] $best }
        }
        foreach cell [dict values $chosen] {
            replace_cell $cell [slower_threshold [get_property $cell ref_name]]
        }
        incr swaps [dict size $chosen]
        puts "round $round: [llength $candidates] paths under $hold_target ps, [dict size $chosen] cells moved to a slower threshold"
        if {![dict size $chosen]} break
    }
    puts "$swaps threshold swaps for hold"
    repair_timing -hold -hold_margin $hold_target -allow_setup_violations
}
