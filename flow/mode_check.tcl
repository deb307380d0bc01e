# one mode's constraints on the placed netlist, in a session of their own:
# every name in the SDC matches and check_setup is clean
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

utl::teeStringBegin
set failed [catch {source $::env(CHECK_SDC)} message]
set sdc_log [utl::teeStringEnd]
set problems {}
if {$failed} {
  lappend problems "error: $message"
}
foreach line [split $sdc_log \n] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    lappend problems $line
  }
}

source $::env(PROJECT_DIR)/flow/setup_checks.tcl
set mode [file rootname [file tail $::env(CHECK_SDC)]]
lappend problems {*}[setup_problems "mode check: $mode"]

if {[llength $problems]} {
  foreach line [lrange $problems 0 49] {
    puts "mode check: $mode: $line"
  }
  puts "mode check: $mode: [llength $problems] problems"
  exit 1
}
puts "mode check: $mode: clean"
