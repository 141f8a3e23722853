# the top was floorplanned and placed on the placed slice's abstract, and
# its later stages take the routed slice's views, so the abstract that they
# name must give the slice the same size and every signal pin the same
# shapes as the one in the database; a moved pin stops the stage
proc check_slice_pins {lef} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster voq_slice]
    set file [open $lef]
    set text [read $file]
    close $file

    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
        error "$lef has no size for voq_slice"
    }
    if {round($width * $units) != [$master getWidth] || round($height * $units) != [$master getHeight]} {
        error "$lef gives voq_slice $width by $height um, the database [microns [$master getWidth]] by [microns [$master getHeight]]"
    }

    # shapes of each pin as layer and corners in database units
    set shapes [dict create]
    set pin ""
    set layer ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set shapes $pin {}
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
            dict lappend shapes $pin [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
        }
    }

    set compared 0
    set moved {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set held {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend held [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![dict exists $shapes $name] || [lsort $held] ne [lsort [dict get $shapes $name]]} {
            lappend moved $name
        }
        incr compared
    }
    dict for {name boxes} $shapes {
        if {[$master findMTerm $name] eq "NULL" && $name ni {VDD VSS}} { lappend moved $name }
    }
    if {[llength $moved]} {
        error "[llength $moved] of the slice's $compared signal pins differ between $lef and the database: [lrange $moved 0 9]"
    }
    puts "slice pins: $compared signal pins and the size of voq_slice agree with $lef"
}
