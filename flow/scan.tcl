source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage $build/2_floorplan.odb
set block [ord::get_db_block]

# swap every plain flop for its scan twin of the same drive and threshold
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]

    # the masters differ in pins, so the flop is made anew under its own name
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} [list D $data CLK $clock QN $output SE $scan_enable] {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }

    # until the chains are stitched, after placement, each scan input takes
    # the flop's own output, so that no scan input is left unconstrained
    if {$output eq "NULL"} { error "$name drives nothing" }
    [$inst findITerm SI] connect $output
    incr swapped
}

# only the reset synchroniser's two stages, with their asynchronous reset,
# stay off the chains
set kept {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { lappend kept [$inst getName] }
}
puts "scan flops: $swapped swapped, [llength $kept] kept ($kept)"
foreach name $kept {
    if {![string match *reset_sync* $name]} { error "$name has no scan twin" }
}

finish_stage 2_1_scan
