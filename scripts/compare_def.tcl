# usage: tclsh scripts/compare_def.tcl BASE_DEF AGING_DEF
# exits 1 unless both revisions have the same units, die area and pins,
# each pin with the same net, direction, use, layers, shapes and placement

# units, die area and every pin statement with its whitespace normalised
proc read_outline {path} {
    set file [open $path]
    set outline {}
    set in_pins 0
    set statement ""
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^(UNITS|DIEAREA)\M} $line -> key]} {
            dict set outline $key [regsub -all {\s+} $line " "]
        } elseif {[regexp {^PINS\s+([0-9]+)\s*;} $line -> count]} {
            dict set outline count $count
            dict set outline pins {}
            set in_pins 1
        } elseif {$in_pins && [string match "END PINS*" $line]} {
            break
        } elseif {$in_pins} {
            append statement " " $line
            if {[string match "*;" $line]} {
                set statement [regsub -all {\s+} [string trim $statement] " "]
                if {![regexp {^- (\S+) } $statement -> name]} { error "unreadable pin statement in $path: $statement" }
                dict set outline pins $name $statement
                set statement ""
            }
        }
    }
    close $file
    foreach key {UNITS DIEAREA count} {
        if {![dict exists $outline $key]} { error "$path has no [expr {$key eq "count" ? "PINS section" : $key}]" }
    }
    if {!$in_pins || [dict size [dict get $outline pins]] != [dict get $outline count]} {
        error "$path declares [dict get $outline count] pins and gives [dict size [dict get $outline pins]]"
    }
    return $outline
}

if {[catch {
    lassign $argv base_path aging_path
    if {$base_path eq "" || ![file exists $base_path]} { error "no base DEF at '$base_path'" }
    if {$aging_path eq "" || ![file exists $aging_path]} { error "no aging DEF at '$aging_path'" }
    set base [read_outline $base_path]
    set aging [read_outline $aging_path]
} message]} {
    puts "outline and pins: FAIL, check did not run: $message"
    exit 1
}

set differences {}
foreach key {UNITS DIEAREA} {
    if {[dict get $base $key] ne [dict get $aging $key]} {
        lappend differences "base '[dict get $base $key]', aging '[dict get $aging $key]'"
    }
}
set base_pins [dict get $base pins]
set aging_pins [dict get $aging pins]
foreach name [lsort [dict keys $base_pins]] {
    if {![dict exists $aging_pins $name]} {
        lappend differences "pin $name only in base"
    } elseif {[dict get $base_pins $name] ne [dict get $aging_pins $name]} {
        lappend differences "pin $name: base '[dict get $base_pins $name]', aging '[dict get $aging_pins $name]'"
    }
}
foreach name [lsort [dict keys $aging_pins]] {
    if {![dict exists $base_pins $name]} { lappend differences "pin $name only in aging" }
}

foreach difference [lrange $differences 0 19] { puts "  $difference" }
if {[llength $differences]} {
    puts "outline and pins: FAIL, [llength $differences] differences between $base_path and $aging_path"
    exit 1
}
puts "outline and pins: PASS, [dict get $base DIEAREA] and [dict size $base_pins] pins equal in $base_path and $aging_path"
