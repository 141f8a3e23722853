# usage: tclsh scripts/ir_sum.tcl SLICE_REPORT TOP_REPORT
# exits 1 unless the static drops of both levels, added for each rail, stay
# within 3% of the supply
package require json

set limit 3.0

# drop in percent for each rail, from the items drop/NET of the ir check
proc rail_drops {path} {
    if {![file exists $path]} { error "no sign-off report at $path" }
    set file [open $path]
    set report [json::json2dict [read $file]]
    close $file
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
    return [list [dict get $report name] $drops]
}

if {[catch {
    lassign $argv slice_path top_path
    if {$top_path eq ""} { error "two reports are needed, the slice's and the top's" }
    lassign [rail_drops $slice_path] slice_name slice_drops
    lassign [rail_drops $top_path] top_name top_drops
    if {[lsort [dict keys $slice_drops]] ne [lsort [dict keys $top_drops]]} {
        error "the rails differ: [dict keys $slice_drops] in $slice_name, [dict keys $top_drops] in $top_name"
    }
} message]} {
    puts "ir sum: FAIL, check did not run: $message"
    exit 1
}

set failures 0
foreach rail [lsort [dict keys $slice_drops]] {
    set slice [dict get $slice_drops $rail]
    set top [dict get $top_drops $rail]
    set sum [expr {$slice + $top}]
    set verdict [expr {$sum <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "ir sum: %s %s %.4g%% (%s %.4g%% and %s %.4g%%, limit %.1f%%)" \
        $verdict $rail $sum $slice_name $slice $top_name $top $limit]
}
exit [expr {$failures > 0}]
