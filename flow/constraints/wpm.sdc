# mode
# Sign-off names the mode. Without it (the layout flow) the functional clocks are used and scan_en is
# left free, so that the scan shift paths are timed too and get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {flow func shift}} {
    error "unknown mode $mode"
}

if {$mode eq "shift"} {
    set core_period 10000
    set reg_period 10000
} else {
    set core_period 1000
    set reg_period 4000
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# scan enable
# Functional mode holds scan_en low, so only the functional data paths of the scan flops are timed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds scan_en high, so only the chains are timed, and the clock gates stay open.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# flow mode only
# The layout leaves scan_en free so that the chains get hold repair, but timed at the core period its
# 13,500 loads took a tree of about 3,000 buffers from the east edge. Sign-off holds scan_en constant in
# both modes and the tester switches it only at the 10 ns shift period, so the layout bounds its setup at
# that period and keeps the single-cycle hold check.
if {$mode eq "flow"} {
    set_max_delay 10000 -from [get_ports scan_en]
}
# Each SRAM clock is a long branch from an early tap of the tree, and sign-off reads the hold of the
# SRAM inputs some 6 ps below the layout's own extraction (7.0 against 12.8 ps at FF on slice 2's
# bank 1). The layout gives those checks 6 ps more hold uncertainty, so that its repair keeps them.
if {$mode eq "flow"} {
    set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] -filter "direction == input && name == clk"]
    set_clock_uncertainty -hold 16 $sram_clock_pins
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# port budgets
if {$mode eq "shift"} {
    set north_in [expr {0.4 * $core_period}]
    set north_out $north_in
    set south_in $north_in
    set south_out $north_in
    set register_in [expr {0.4 * $reg_period}]
    set register_out $register_in
    set scan_in $north_in
    set scan_out $north_in
} else {
    set north_in 400
    set north_out 400
    set south_in 500
    set south_out 450
    set register_in 1800
    set register_out 1800
    set scan_in 400
    set scan_out 400
}

# write-back and coherence engines, north
set north_inputs [get_ports {wr_valid wr_index wr_gen wr_data wr_byte_en wr_poison cmp_ready snp_valid snp_index snp_gen}]
set north_outputs [get_ports {wr_ready cmp_valid cmp_index cmp_status snp_ready}]
set_input_delay {*}$core_outside -max $north_in $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max $north_out $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# link layer, south
set south_inputs [get_ports {h2d_valid h2d_header d2h_ready}]
set south_outputs [get_ports {d2h_valid d2h_data d2h_byte_en d2h_uqid d2h_bogus d2h_poison h2d_ready}]
set_input_delay {*}$core_outside -max $south_in $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max $south_out $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# register port, west
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$reg_outside -max $register_in $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max $register_out $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan, east
# The last chain holds the reg_clk flops, so its two ports are timed on reg_clk.
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set reg_scan_inputs [get_ports {scan_in[15]}]
set reg_scan_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside -max $scan_in $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_out $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max $scan_in $reg_scan_inputs
set_input_delay {*}$reg_outside -min 0 $reg_scan_inputs
set_output_delay {*}$reg_outside -max $scan_out $reg_scan_outputs
set_output_delay {*}$reg_outside -min 0 $reg_scan_outputs

# resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
# rst_n and reg_rst_n are asynchronous at the pins and each enters two-flop synchronizers, so they get
# a bound of one core period instead of a port budget, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold check on the asynchronous resets, as above
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# crossings
# The register handshake crosses by two-flop synchronizers, and its address, data and read data are held
# stable while the request or acknowledge crosses, so both directions get a bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
