# Constraints of one mode as they apply to a level's final layout
# The committed SDC measures the port budgets from the register nearest the mean clock
# arrival, which a procedure of the sign-off command finds on the built tree. Written out
# here, the budgets name that register, so the file reads in any timer on its own.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set views $::env(LEVEL_BUILD)/views
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/$::env(DESIGN_NAME)_$corner.spef
}
report_parasitic_annotation

# The mode as used, without the settings that only the layout flow reads
if {[info exists ::env(FLOW_ONLY_VARIABLES)]} {
  foreach name $::env(FLOW_ONLY_VARIABLES) { unset -nocomplain ::env($name) }
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set sdc $views/$::env(HANDOFF_VIEW).sdc
write_sdc $sdc

# Port drivers by cell name alone
# The writer names the slow corner's library with each driving cell, which a session
# of the fast corner lacks.
set file [open $sdc]
set text [read $file]
close $file
set text [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
set file [open $sdc w]
puts -nonewline $file $text
close $file
