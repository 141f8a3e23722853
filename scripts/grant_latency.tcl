# usage: tclsh scripts/grant_latency.tcl WORKLOAD_LOG
# exits 1 unless the workload run's grant_latency_max is at most 6 cycles

set limit 6

if {[catch {
    set path [lindex $argv 0]
    if {$path eq ""} { error "no log named" }
    if {![file exists $path]} { error "no workload log at $path" }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set figures [lsearch -all -inline -regexp $lines {^FIGURE grant_latency_max\M}]
    if {[llength $figures] != 1} { error "[llength $figures] lines 'FIGURE grant_latency_max' in $path, one expected" }
    if {![regexp {^FIGURE grant_latency_max ([0-9]+)$} [lindex $figures 0] -> cycles]} {
        error "unreadable line '[lindex $figures 0]' in $path"
    }

    # expr reads a leading zero as octal and compares 08 and 09 as strings
    set cycles [scan $cycles %d]
} message]} {
    puts "grant latency: FAIL, check did not run: $message"
    exit 1
}

if {$cycles > $limit} {
    puts "grant latency: FAIL, $cycles cycles at most from a grant's acceptance to its first request (limit $limit), from $path"
    exit 1
}
puts "grant latency: PASS, $cycles cycles at most from a grant's acceptance to its first request (limit $limit), from $path"
