# Timing of one sign-off mode at one corner

source flow/lib/stage.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
set_thread_count $threads

# Read the stage's layout with the mode's own constraints
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set corners [list $::env(FLOW_CORNER)]
set sdc constraints/$design/$mode.sdc
set ::clock_tree_built [expr {$stage ni {place global_place}}]
open_stage $stage
estimate_parasitics -placement

# Write the worst paths and one summary line
set report $results/$stage.$mode.$::env(FLOW_CORNER).rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
set line [format "%s %s %s %s setup %.3f tns %.3f hold %.3f hold_tns %.3f" $design $stage $mode $::env(FLOW_CORNER) \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
puts $line
set handle [open $results/$stage.modes.txt a]
puts $handle $line
close $handle
