# usage: FLAT_MODE=func|shift FLAT_CORNER=SS|FF TOP_NETLIST=top.v TOP_SPEF=top.spef
#        SLICE_NETLIST=slice.v SLICE_SPEF=slice.spef [FLAT_CLOCKS=propagated|ideal]
#        FLAT_REPORTS=dir PROJECT_ROOT=. sta -no_init -no_splash -exit scripts/flat_timing.tcl
# exits 1 unless setup at SS and hold at SS and FF are met across the whole
# block, or when the session cannot read its inputs or its own reports

set instances {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
if {[info exists ::env(FLAT_INSTANCES)]} { set instances $::env(FLAT_INSTANCES) }

proc fail {message} {
    set session [expr {[info exists ::mode] && [info exists ::corner] ? " $::mode $::corner" : ""}]
    puts "flat timing: FAIL$session, check did not run: $message"
    exit 1
}

# every message of the timer while reading counts, since a net or pin that
# the parasitics or constraints name and the netlist lacks is only a warning
proc quietly {step body {allowed {}}} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} result]
    set messages [sta::redirect_string_end]
    if {$status} { fail "$step: $result" }
    set count 0
    foreach line [split $messages "\n"] {
        if {![regexp {^(Warning|Error)[ :]} $line]} continue
        set known 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} { set known 1 }
        }
        if {$known} continue
        if {!$count} { set first $line }
        incr count
    }
    if {$count} { fail "$step: $count messages, the first: $first" }
}

foreach variable {FLAT_MODE FLAT_CORNER TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF FLAT_REPORTS PROJECT_ROOT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} { fail "no mode $mode" }
if {$corner ni {SS FF}} { fail "no corner $corner" }
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} { fail "FLAT_CLOCKS is $clocks" }
set sdc $::env(PROJECT_ROOT)/constraints/norwood_voq.$mode.sdc
foreach path [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $sdc] {
    if {![file isfile $path]} { fail "no file $path" }
}
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set name [string tolower "${mode}_$corner"]

# libraries of one corner; the macros have a typical view only, and the kit's
# SLVT cells carry timing groups on output ports, which the timer drops (1212)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
quietly "liberty at $corner" {
    foreach vt {RVT LVT SLVT} {
        foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                             OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                             SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$pattern
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
} {{^Warning 1212: }}

# the slice's netlist gives the module that the top instantiates eight times
quietly "netlists" {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design norwood_voq
}
set found {}
foreach cell [get_cells -quiet -filter "ref_name == voq_slice" *] { lappend found [get_full_name $cell] }
set found [lsort $found]
if {$found ne [lsort $instances]} { fail "slice instances in the top are {$found}, expected {$instances}" }

# parasitics of the top and of each copy of the slice
quietly "parasitics of the top" { read_spef $::env(TOP_SPEF) }
foreach instance $instances {
    quietly "parasitics of $instance" { read_spef -path $instance $::env(SLICE_SPEF) }
}

# the top's multicycle paths to the slices' scan inputs name the slice's
# ports, which are endpoints only where the slice is a macro; here the same
# exception is set through those ports, and the warning on each is expected
quietly "constraints of mode $mode" {
    if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
    read_sdc $sdc
    if {$mode eq "func"} {
        set file [open $sdc]
        set text [read $file]
        close $file
        foreach line {{set_multicycle_path -setup 10 -to [get_pins u_slice_*/scan_in*]}
                      {set_multicycle_path -hold 9 -to [get_pins u_slice_*/scan_in*]}} {
            if {[string first $line $text] < 0} { error "$sdc no longer holds '$line'" }
        }
        set_multicycle_path -setup 10 -through [get_pins u_slice_*/scan_in*]
        set_multicycle_path -hold 9 -through [get_pins u_slice_*/scan_in*]
    }
    if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
} {{^Warning 1551: .*'u_slice_[0-7]/scan_in\[[0-7]\]' is not a valid endpoint\.$}}

# figures in ps, each from a line that must parse
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { fail "the time unit is not 1 ps" }
proc figure {command pattern} {
    sta::redirect_string_begin
    set status [catch {eval $command} result]
    set text [sta::redirect_string_end]
    if {$status} { fail "$command: $result" }
    if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
        fail "unreadable output of '$command': [string trim $text]"
    }
    return $value
}

set setup_wns [figure {report_worst_slack -max -digits 2} {^worst slack max (\S+)$}]
set setup_tns [figure {report_tns -max -digits 2} {^tns max (\S+)$}]
set hold_wns [figure {report_worst_slack -min -digits 2} {^worst slack min (\S+)$}]
set hold_tns [figure {report_tns -min -digits 2} {^tns min (\S+)$}]

# worst paths across the slices' ports, which only flat timing sees whole
set ports [get_pins u_slice_*/*]
foreach delay {max min} {
    set ends [find_timing_paths -through $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { fail "no $delay path through the slices' ports" }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack]} { fail "unreadable slack '$slack' through the slices' ports" }
    set boundary($delay) $slack
}
report_checks -through $ports -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/$name.boundary_setup.rpt
report_checks -through $ports -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/$name.boundary_hold.rpt

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded > $reports/$name.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded > $reports/$name.hold.rpt
check_setup -verbose > $reports/$name.check_setup.rpt

# setup is judged at SS and hold at both corners
set failures 0
foreach {check wns tns judged} [list setup $setup_wns $setup_tns [expr {$corner eq "SS"}] hold $hold_wns $hold_tns 1] {
    if {!$judged} {
        set verdict INFO
    } elseif {$wns >= 0} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "flat timing: %s %s %s %s WNS %.1f ps TNS %.3f ns, worst through the slices' ports %.1f ps (%s clocks)" \
        $verdict $mode $corner $check $wns [expr {$tns / 1000.0}] $boundary([dict get {setup max hold min} $check]) $clocks]
}
exit [expr {$failures > 0}]
