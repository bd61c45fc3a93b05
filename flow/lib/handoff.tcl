# Hand-off views of a level

source flow/lib/stage.tcl
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
set_thread_count $threads

set stage $::env(FLOW_STAGE)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set logs $::env(HANDOFF_LOGS)

# Take hardened blocks from their own hand-off, so that the top's views rest on the views that are delivered
set views {}
foreach {lef lib} $block_views {
    set name [file rootname [file tail $lef]]
    lappend views $::env(HANDOFF_ROOT)/$name/$name.lef $::env(HANDOFF_ROOT)/$name/$name
}
set block_views $views

# Check that a file was written and holds something
proc written {file} {
    if {![file exists $file] || [file size $file] == 0} { error "$file was not written" }
    puts "wrote $file ([file size $file] bytes)"
}

# Whole text of a file
proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# Copy a constraint file unchanged, and the files that it sources, into one folder
proc copy_constraints {file folder} {
    set target $folder/[file tail $file]
    if {[file exists $target]} {
        if {[read_text $file] ne [read_text $target]} { error "two constraint files are named [file tail $file]" }
        return
    }
    file copy $file $target
    written $target
    set text [read_text $file]
    foreach {line name} [regexp -all -inline -line {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
        copy_constraints [file join [file dirname $file] $name] $folder
    }
    foreach {line path} [regexp -all -inline -line {^\s*source\s+(/\S+)\s*$} $text] {
        copy_constraints $path $folder
    }
}

if {$view eq "layout"} {
    read_libraries
    read_db $results/$stage.odb

    # Write the database and its DEF
    write_db $out/$design.odb
    written $out/$design.odb
    write_def $out/$design.def
    written $out/$design.def

    # Write the abstract with its supply pins
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    written $out/$design.lef
    set text [read_text $out/$design.lef]
    foreach use {POWER GROUND} {
        if {![regexp "USE $use" $text]} { error "$design.lef has no pin of use $use" }
    }

    # Leave out the cells that have no signal pin (fill and taps), as the sign-off's netlists do
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set types [lmap pin [$master getMTerms] { $pin getSigType }]
            if {[llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]] == 0} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$design.v
    written $out/$design.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v
    written $out/$design.pg.v

    # Append each hardened block's own netlist, so that the file describes the whole level
    foreach {lef lib} $block_views {
        set name [file rootname [file tail $lef]]
        foreach suffix {v pg.v} {
            set source [file dirname $lef]/$name.$suffix
            if {![file exists $source]} { error "no netlist $source of block $name" }
            set input [open $source]
            set netlist [open $out/$design.$suffix a]
            puts $netlist "\n// Hardened block $name, from $source"
            fcopy $input $netlist
            close $input
            close $netlist
        }
    }

    # Copy each mode's constraints as the sign-off reads them, with every file that they source
    set modes [regexp -all -inline {\[\[mode\]\][^\[]*?sdc\s*=\s*\[([^\]]*)\]} [read_text signoff/$level.toml]]
    if {![llength $modes]} { error "signoff/$level.toml names no mode" }
    foreach {match files} $modes {
        foreach file [regexp -all -inline {[^\s",]+} $files] {
            copy_constraints $file $out/sdc
        }
    }
    puts "wrote the layout views of $design from $stage"
} else {

    # Load the one corner, and leave out the driving cells, which would count into every arc
    set corners [list $view]
    set no_driver 1
    set ::clock_tree_built 1
    open_stage $stage
    read_stage_spefs $stage

    # Stop on a driven net that the extraction left without parasitics. Buffers whose output drives nothing
    # are listed as well, and pass.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set block [ord::get_db_block]
    set missing {}
    set unloaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set terminal [$block findITerm $name]
        if {$terminal eq "NULL"} { set terminal [$block findBTerm $name] }
        if {$terminal eq "NULL"} {
            lappend missing $name
            continue
        }
        set net [$terminal getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend unloaded $name
        } else {
            lappend missing $name
        }
    }
    if {[llength $missing]} { error "the $view parasitics of $stage leave [llength $missing] nets unannotated: [lrange $missing 0 9]" }
    puts "parasitics: every loaded net of $design is annotated at $view; drivers without a load: [llength $unloaded] $unloaded"

    # Keep the constraints as read, which must set no driving cell
    set constraints $logs/${design}_$view.sdc
    write_sdc $constraints
    if {[regexp {set_driving_cell} [read_text $constraints]]} { error "the constraints of the $view view set a driving cell" }

    write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
    written $out/${design}_$view.lib
    puts "wrote the $view view of $design from $stage"
}
