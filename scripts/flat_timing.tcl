# Flat timing across the levels

set check_name flat_timing
source [file join [file dirname [info script]] flat_design.tcl]
set corners [check_env CHECK_CORNERS]
set reports [check_env CHECK_REPORTS]
file mkdir $reports

# Time each mode of CHECK_MODES in a session of its own, because linking again drops the parasitics, and gather
# the results. A mode with negative setup or hold slack at any corner, or one that cannot be timed, fails:
# 'make check-flat-timing FLAT_MODES=test' fails for want of constraints/sefton_erg/test.sdc.
if {![info exists ::env(CHECK_MODE)]} {
    set failed 0
    set table {}
    foreach mode [check_env CHECK_MODES] {
        puts "$check_name: timing mode $mode"
        set ::env(CHECK_MODE) $mode
        set status [catch {exec [info nameofexecutable] -exit -no_splash [info script] 2>@1} output]
        unset ::env(CHECK_MODE)
        set found 0
        foreach line [split $output \n] {
            if {[regexp "^$check_name: " $line]} { puts $line }
            if {[regexp {^flat_timing: result (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> m c setup setup_end hold hold_end]} {
                lappend table [list $m $c $setup $hold $setup_end $hold_end]
                incr found
            }
        }
        if {$status || $found != [llength $corners]} {
            puts "$check_name: mode $mode gave $found of [llength $corners] corners"
            set failed 1
        }
    }

    # Print the table, worst setup and hold for each mode and corner
    puts "$check_name: mode   corner  setup_ns  hold_ns  worst setup endpoint / worst hold endpoint"
    foreach row $table {
        lassign $row mode corner setup hold setup_end hold_end
        puts [format "%s: %-6s %-7s %8s %8s  %s / %s" $check_name $mode $corner $setup $hold $setup_end $hold_end]
        if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup < 0 || $hold < 0} {
            set failed 1
        }
    }
    puts "$check_name: parasitics: [check_env CHECK_SPEF_NOTE]"
    if {$failed} {
        puts "$check_name: FAIL: negative slack, or a mode that could not be timed; paths in $reports"
        exit 1
    }
    puts "$check_name: PASS: every mode and corner meets setup and hold"
    exit 0
}

# Worst slack and its endpoint at one corner, from the end-point report
proc worst {delay corner} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1}
    set slack ""
    set endpoint none
    foreach line [split $text \n] {
        if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin value]} {
            if {$slack eq "" || $value < $slack} {
                set slack $value
                set endpoint $pin
            }
        }
    }
    if {$slack eq ""} { set slack none }
    list $slack $endpoint
}

set mode $::env(CHECK_MODE)
load_flat_design $corners
read_mode [check_env CHECK_SDC_DIR]/$mode.sdc
with_output_to_variable annotation {report_parasitic_annotation}
if {[regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
    puts "$check_name: $missing drivers without parasitics"
}

# Write the worst paths of each corner and one result line
foreach corner $corners {
    set report $reports/$mode.$corner.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded >> $report
    lassign [worst max $corner] setup setup_end
    lassign [worst min $corner] hold hold_end
    puts "$check_name: result $mode $corner $setup $setup_end $hold $hold_end"
}
