source $::env(PROJECT_ROOT)/flow/common.tcl

# an ECO's detailed routing stops on the first pin that it finds without an
# access point (DRT-1231), on a cell whose nets kept wires that were laid
# before the edits around it; the wires of every net on that cell and on
# the cells within a micron and a row of it are taken up, the database of
# the ECO's global routing is written again, and the routing runs once more
set stage $::env(UNBLOCK_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

set log [open $::env(UNBLOCK_LOG)]
set pins {}
foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
    lappend pins $pin
}
close $log
if {![llength $pins]} { error "$::env(UNBLOCK_LOG) names no pin without an access point" }

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach pin [lsort -unique $pins] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    if {$inst eq "NULL"} { error "no instance $name for pin $pin" }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $micron}]
    set x1 [expr {[$box xMax] + $micron}]
    set y0 [expr {[$box yMin] - $row_height}]
    set y1 [expr {[$box yMax] + $row_height}]
    set cells 0
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        if {[[$other getMaster] isBlock]} continue
        incr cells
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend taken [$net getName]
            }
        }
    }
    puts "$pin: wires taken up on the nets of $cells cells around it"
}
puts "[llength [lsort -unique $taken]] nets to route again"
write_db $build/$stage.odb
