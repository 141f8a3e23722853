source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage $build/2_1_scan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, straps on M5 and M6; the top reaches the M6 pins
# from its M7 straps
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# macros, whose supply pins are M4 bars across their width
# the 128x64 files are 8.4 um wide, so the core's M5 pitch gave each rail a
# single strap over them, and they were the three worst nodes of the drop;
# their own straps at 2.16 um give each rail four
define_pdn_grid -name files -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 MY MX R180} \
    -halo {2 2 2 2}
add_pdn_stripe -grid files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {2 2 2 2} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "$net is not connected throughout" }
}
finish_stage 2_2_power
