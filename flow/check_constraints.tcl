source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

# a constraint that matches nothing is an error here
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
puts $messages
set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $messages]
if { $warnings > 0 } {
  utl::error FLW 960 "$warnings warnings while reading $::env(SDC_FILE)."
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set report [utl::redirectStringEnd]
puts $report
if { [regexp {Warning: There (is|are) } $report] } {
  utl::error FLW 961 "The constraints leave paths untimed; see check_setup above."
}
