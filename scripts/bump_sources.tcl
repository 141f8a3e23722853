read_db $::env(TOP_DB)
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]

# each rail's bumps repeat every 50 um along its own M9 straps, the two rails
# half a pitch apart in y, and each bump feeds its strap at five points
# spread over its 16 um pad
set pitch 50.0
set offsets {-6.4 -3.2 0.0 3.2 6.4}
set first_row [dict create VDD [expr {$pitch / 2}] VSS $pitch]

set lines {}
set counts {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $units}] [expr {[$sbox yMin] / $units}] [expr {[$sbox yMax] / $units}]]
        }
    }
    if {![llength $straps]} { error "$name has no M9 strap" }

    set points {}
    set bumps 0
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x y0 y1
        set low [expr {$y0 - [lindex $offsets 0]}]
        set high [expr {$y1 - [lindex $offsets end]}]
        for {set y [expr {[$die yMin] / $units + [dict get $first_row $name]}]} {$y <= $high} {set y [expr {$y + $pitch}]} {
            if {$y < $low} continue
            foreach offset $offsets {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            }
            incr bumps
        }
    }
    lappend lines "sources.$name = \[\n    [join $points ",\n    "],\n\]"
    lappend counts "$name [llength $straps] straps, $bumps bumps, [llength $points] points"
}

# the power table ends the configuration, and is written afresh from its
# first line
set marker "# bump sites of the core"
set file [open $::env(CONFIG)]
set text [read $file]
close $file
set start [string first $marker $text]
if {$start < 0} { error "no line '$marker' in $::env(CONFIG)" }
set text [string range $text 0 [expr {$start - 1}]]
append text "$marker, written from the top's grid by scripts/bump_sources.tcl (make top-bump-sources)\n"
append text "\[power\]\n"
append text "[join $lines "\n"]\n"
set file [open $::env(CONFIG) w]
puts -nonewline $file $text
close $file
puts [join $counts "\n"]
