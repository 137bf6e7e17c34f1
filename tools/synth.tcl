lassign $argv out_dir lib_dir parameters
set rtl_files [lrange $argv 3 end]

set_thread_count 4

# libraries
# LVT comes first, so it sets the units and gives the flops. The RVT sequential view is read only for the
# clock gate that the wrapper instantiates.
foreach vt {LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_*.lib]
    }
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_*.lib]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# cells
# Flops are kept to DFFHQNx1 to x3, which have scan twins (SDFH), and to LVT. Latches, flops with an
# asynchronous reset and the small drives that the platform bars stay out.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_SL *_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Registers keep their names and polarity, and constant or equal ones stay, so that sign-off's register
# by register comparison with the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each revision bit keeps its own tie cell, named after its instance, so that a metal change can set it.
set_keep_hierarchy -ports wpm_revision_bit

# design
set parameter_options {}
set entries ""
foreach parameter $parameters {
    lappend parameter_options -parameter $parameter
    regexp {^ENTRIES=(.*)$} $parameter -> entries
}
read_rtl -top wpm_top {*}$parameter_options $rtl_files
read_sdc -read_dir /opt/signoff flow/constraints/wpm.sdc

# The highest effort gave 1,335 fewer cells and over twice the routed setup slack on the frozen RTL
# (run cells-01), for about a minute more.
synthesize -effort max -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -group_path_count 20 -digits 1 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
write_netlist -flat -paths $out_dir/wpm_top.v
write_reference -findings $out_dir/reference_findings.txt $out_dir/reference.v

# cell count
set macros [llength [get_cells -filter {ref_name =~ fakeram_*} *]]
set cells [expr {[llength [get_cells *]] - $macros}]
set flops [llength [get_cells -filter {ref_name =~ DFF*} *]]
set clock_gates [llength [get_cells -filter {ref_name =~ ICG*} *]]
set slvt [llength [get_cells -filter {ref_name =~ *_ASAP7_75t_SL} *]]
set slvt_share [expr {100.0 * $slvt / $cells}]
set count [open $out_dir/cell_count.txt w]
puts $count "entries [expr {$entries eq "" ? "default" : $entries}]"
foreach parameter $parameters {
    if {![string match ENTRIES=* $parameter]} {
        puts $count "parameter $parameter"
    }
}
puts $count "cells $cells"
puts $count "flops $flops"
puts $count "clock_gates $clock_gates"
puts $count "macros $macros"
puts $count [format "slvt %d (%.1f%%)" $slvt $slvt_share]
set area_report [open $out_dir/area.txt]
puts $count [string trim [read $area_report]]
close $area_report
close $count

# The specification allows SLVT for at most 35% of the cells.
if {$slvt_share > 35.0} {
    error [format "SLVT takes %.1f%% of the cells" $slvt_share]
}
