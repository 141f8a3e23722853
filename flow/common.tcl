set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
file mkdir $build/reports
set top_layer [dict get {voq_slice M6 norwood_voq M7} $level]

# libraries at one corner, SS for setup and FF for hold
proc read_libraries {corner} {
    global platform
    foreach vt {RVT LVT SLVT} {
        foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                             OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                             SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$pattern
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS_$corner)] ? $::env(BLOCK_LIBS_$corner) : ""}]]] {
        if {$lib ne ""} { read_liberty $lib }
    }
}

proc read_physical {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
        if {$lef ne ""} { read_lef $lef }
    }
}

# a constraint that matches nothing is only a warning to the timer, so any
# warning while reading stops the flow
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(SDC_FILE)
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages first]} {
        error "$::env(SDC_FILE) does not read cleanly: $first"
    }
}

# start a stage from the database that the previous one wrote
proc open_stage {database} {
    read_libraries SS
    read_db $database
    read_constraints
    set_parasitics
}

# wire estimates; the clock is routed on M5, whose resistance is a third of the
# platform's average clock wire
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc finish_stage {name} {
    global build
    write_db $build/$name.odb
    puts "wrote $build/$name.odb"
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc find_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "expected one instance matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
