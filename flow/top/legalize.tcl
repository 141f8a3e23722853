# cells that the placer or a repair left in a blocked channel, over a slice or
# in the keep-out are first moved straight north or south to the nearest
# place clear of all three, since the legaliser moves a cell by 100 rows at
# most and a channel beside a slice is 567 rows long
proc legalize {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set obstacles {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set height [expr {[$box yMax] - $y0}]
        set across {}
        foreach obstacle $obstacles {
            if {$x1 > [$obstacle xMin] && $x0 < [$obstacle xMax]} { lappend across $obstacle }
        }
        set inside 0
        foreach obstacle $across {
            if {$y0 + $height > [$obstacle yMin] && $y0 < [$obstacle yMax]} { set inside 1; break }
        }
        if {!$inside} continue

        set best {}
        foreach obstacle $across {
            foreach y [list [$obstacle yMax] [expr {[$obstacle yMin] - $height}]] {
                if {$y < [$core yMin] || $y + $height > [$core yMax]} continue
                set clear 1
                foreach other $across {
                    if {$y + $height > [$other yMin] && $y < [$other yMax]} { set clear 0; break }
                }
                if {$clear && ($best eq "" || abs($y - $y0) < abs($best - $y0))} { set best $y }
            }
        }
        if {$best eq ""} continue
        $inst setLocation $x0 $best
        incr moved
    }
    puts "legalize: $moved cells moved out of the channels beside the slices"
    detailed_placement
}
