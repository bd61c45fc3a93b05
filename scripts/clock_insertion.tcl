# Flat clock insertion delay and skew

set check_name clock_insertion
source [file join [file dirname [info script]] flat_design.tcl]
set corners [check_env CHECK_CORNERS]
set reports [check_env CHECK_REPORTS]
lassign [check_env CHECK_LIMITS] insertion_cap skew_cap top_leg_cap block_leg_cap
file mkdir $reports

# Measure each corner in a session of its own, so that every arrival is that corner's alone, and judge the
# results against CHECK_LIMITS: insertion cap, skew cap, top leg and partition leg, in ns. The legs are judged at
# the slow corner, as budgeted. A level without its clock tree gives figures of unbuffered nets, which fail, as
# 'make check-clock TOP_STAGE=place' shows on the top's placement.
if {![info exists ::env(CHECK_CORNER)]} {
    set failed 0
    set measured 0
    foreach corner $corners {
        puts "$check_name: measuring corner $corner"
        set ::env(CHECK_CORNER) $corner
        set status [catch {exec [info nameofexecutable] -exit -no_splash [info script] 2>@1} output]
        unset ::env(CHECK_CORNER)
        set found 0
        foreach line [split $output \n] {
            if {![regexp "^$check_name: " $line]} continue
            puts $line
            if {[regexp {^clock_insertion: result (\S+) sinks (\d+) insertion (\S+) skew (\S+)$} $line -> c sinks late skew]} {
                incr found
                if {$late > $insertion_cap} {
                    puts "$check_name: miss: $c insertion delay $late ns over the cap of $insertion_cap ns"
                    set failed 1
                }
                if {$skew > $skew_cap} {
                    puts "$check_name: miss: $c skew $skew ns over the cap of $skew_cap ns"
                    set failed 1
                }
            }
            if {[regexp {^clock_insertion: leg slow (\S+) top (\S+) block (\S+)$} $line -> block top inside]} {
                if {$top > $top_leg_cap} {
                    puts "$check_name: miss: top leg to $block at $top ns over the budget of $top_leg_cap ns"
                    set failed 1
                }
                if {$inside > $block_leg_cap} {
                    puts "$check_name: miss: leg inside $block at $inside ns over the budget of $block_leg_cap ns"
                    set failed 1
                }
            }
        }
        if {$status || !$found} {
            puts "$check_name: miss: corner $corner could not be measured"
            set failed 1
        }
        incr measured $found
    }
    puts "$check_name: parasitics: [check_env CHECK_SPEF_NOTE]"
    if {$failed || $measured != [llength $corners]} {
        puts "$check_name: FAIL: insertion delay or skew over its limit, or a corner not measured"
        exit 1
    }
    puts "$check_name: PASS: insertion delay within $insertion_cap ns and skew within $skew_cap ns at every corner"
    exit 0
}

# Time one corner with the functional constraints and propagated clocks
set corner $::env(CHECK_CORNER)
set clock_port [check_env CHECK_CLOCK]
load_flat_design [list $corner]
read_sdc [need_file [check_env CHECK_SDC]]
set_propagated_clock [all_clocks]
if {![check_env CHECK_PROPAGATE]} {
    puts "$check_name: a level has no clock tree yet, so its unbuffered clock nets give these figures"
}

# Collect the flops' and SRAMs' clock pins on the clock, leaving out latches and clock gates
set sinks {}
foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*df* $cell] || [string match RM_IHPSG13_* $cell]} {
        lappend sinks $pin
    }
}
foreach pin [get_pins -hierarchical */A_BIST_CLK] {
    if {[lsearch -exact $sinks $pin] < 0 && [get_property $pin arrival_max_rise] ne ""} {
        lappend sinks $pin
    }
}
if {![llength $sinks]} { fail "no flop or SRAM is clocked by $clock_port" }

# Write each sink's early and late arrival, and take insertion delay and skew from the late arrivals
set report [open $reports/sinks.$corner.txt w]
set latest -1e9
set earliest 1e9
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no arrival at [get_full_name $pin]"
    }
    puts $report [format "%-90s %8.3f %8.3f" [get_full_name $pin] $early $late]
    if {$late > $latest} { set latest $late; set latest_pin [get_full_name $pin] }
    if {$late < $earliest} { set earliest $late; set earliest_pin [get_full_name $pin] }
}
close $report
puts [format "%s: %s latest %.3f ns at %s" $check_name $corner $latest $latest_pin]
puts [format "%s: %s earliest %.3f ns at %s" $check_name $corner $earliest $earliest_pin]
puts [format "%s: result %s sinks %d insertion %.3f skew %.3f" $check_name $corner [llength $sinks] $latest \
    [expr {$latest - $earliest}]]

# Split the insertion delay of each block instance at its clock pin, taken as the earliest load inside it
if {$corner eq "slow"} {
    set block_pin [check_env CHECK_BLOCK_PIN]
    foreach {path spef} [check_env CHECK_SPEFS] {
        if {$path eq ""} continue
        set entry 1e9
        foreach pin [get_pins -of_objects [get_nets $path/$block_pin]] {
            if {[get_property $pin direction] ne "input"} continue
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival < $entry} { set entry $arrival }
        }
        if {$entry == 1e9} { fail "no clock arrival at the $block_pin pin of $path" }
        set inside -1e9
        foreach pin $sinks {
            if {[string first "$path/" [get_full_name $pin]] != 0} continue
            set late [get_property $pin arrival_max_rise]
            if {$late > $inside} { set inside $late }
        }
        puts [format "%s: leg slow %s top %.3f block %.3f" $check_name $path $entry [expr {$inside - $entry}]]
    }
}
