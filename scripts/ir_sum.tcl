# usage: tclsh scripts/ir_sum.tcl SLICE_REPORT TOP_REPORT [TOP_IR]
# exits 1 unless the static drops of both levels, added for each rail, stay
# within 3% of the supply; with TOP_IR, the output of scripts/top_ir.tcl, the
# top's drops are taken from it
package require json

set limit 3.0

proc read_report {path} {
    if {![file exists $path]} { error "no sign-off report at $path" }
    set file [open $path]
    set report [json::json2dict [read $file]]
    close $file
    return $report
}

# drop in percent for each rail, from the items drop/NET of the ir check
proc rail_drops {path report} {
    if {![dict exists $report checks ir items]} { error "$path has no items of the ir check" }
    set drops {}
    foreach item [dict get $report checks ir items] {
        set name [dict get $item name]
        if {![string match drop/* $name]} continue
        set text [dict get $item text]
        if {![regexp {^([0-9.eE+-]+) % \(at most [0-9.eE+-]+\)} $text -> percent] || ![string is double -strict $percent]} {
            error "unreadable item $name in $path: $text"
        }
        dict set drops [string range $name 5 end] $percent
    }
    if {![dict size $drops]} { error "the ir check in $path gives no drop for any rail" }
    return $drops
}

# The power check notes a slice's power where it comes from the slice's own
# run, and the ir check of the same run draws that load. Without the note the
# slices drew nothing there, so the top's drop is not added.
proc slice_load {slice_path slice top_path top} {
    set name [dict get $slice top]
    if {![dict exists $slice figures power_mw]} { error "$slice_path has no power figure" }
    set power [dict get $slice figures power_mw]
    if {![dict exists $top checks power notes]} {
        error "$top_path has no power check, so the load of the slices under its drop is not known"
    }
    foreach note [dict get $top checks power notes] {
        if {![regexp "^each $name counts with the (\[0-9.eE+-\]+) mW of its own run" $note -> counted]} continue
        if {abs($counted - $power) > 1e-3 * $power} {
            error "the top's drop in $top_path counts each $name at $counted mW, and $slice_path gives $power mW"
        }
        return $counted
    }
    error "the top's drop in $top_path counts no power of $name's own run, so the slices drew nothing"
}

# drops and slice load from the output of scripts/top_ir.tcl
proc own_drops {path} {
    if {![file exists $path]} { error "no output of the top's own drop check at $path" }
    set file [open $path]
    set drops {}
    set load ""
    foreach line [split [string trim [read $file]] "\n"] {
        if {[regexp {^drop (\S+) ([0-9.]+)$} $line -> rail percent]} {
            dict set drops $rail $percent
        } elseif {[regexp {^slice_mw ([0-9.eE+-]+)$} $line -> load]} {
        } elseif {![regexp {^(cells_mw|pitch_um) [0-9.eE+-]+$} $line]} {
            close $file
            error "unreadable line in $path: $line"
        }
    }
    close $file
    if {![dict size $drops] || $load eq ""} { error "$path gives no drop or no slice load" }
    return [list $drops $load]
}

if {[catch {
    lassign $argv slice_path top_path top_ir_path
    if {$top_path eq ""} { error "two reports are needed, the slice's and the top's" }
    set slice [read_report $slice_path]
    set top [read_report $top_path]
    set slice_name [dict get $slice name]
    set top_name [dict get $top name]
    set slice_drops [rail_drops $slice_path $slice]
    if {$top_ir_path eq ""} {
        set top_drops [rail_drops $top_path $top]
        set load [slice_load $slice_path $slice $top_path $top]
    } else {
        lassign [own_drops $top_ir_path] top_drops load
        set top_name "$top_name ([file tail $top_ir_path])"
        if {abs($load - [dict get $slice figures power_mw]) > 1e-3 * $load} {
            error "$top_ir_path loads each slice with $load mW, and $slice_path gives [dict get $slice figures power_mw] mW"
        }
    }
    if {[lsort [dict keys $slice_drops]] ne [lsort [dict keys $top_drops]]} {
        error "the rails differ: [dict keys $slice_drops] in $slice_name, [dict keys $top_drops] in $top_name"
    }
} message]} {
    puts "ir sum: FAIL, check did not run: $message"
    exit 1
}

set failures 0
foreach rail [lsort [dict keys $slice_drops]] {
    set slice_drop [dict get $slice_drops $rail]
    set top_drop [dict get $top_drops $rail]
    set sum [expr {$slice_drop + $top_drop}]
    set verdict [expr {$sum <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "ir sum: %s %s %.4g%% (%s %.4g%% and %s %.4g%% with each slice at %s mW, limit %.1f%%)" \
        $verdict $rail $sum $slice_name $slice_drop $top_name $top_drop $load $limit]
}
exit [expr {$failures > 0}]
