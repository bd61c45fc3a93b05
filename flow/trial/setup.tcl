# Route trial settings

source flow/sefton_erg/setup.tcl

# Stand-in partition and netlist
set trial_build build/trial
set block_views [list $trial_build/standin/echo_partition.lef $trial_build/standin/echo_partition]

# Floorplan with channels of 40 um. The west strip takes the 40 um that the narrower channels free, rounded up to
# 18 TopMetal1 pitches so that the vertical channel's straps and stack columns keep their tracks, and the east
# strip gives it up (199 um, about 14% full).
set partition_columns {341.04 1701.04}
set partition_rows {340 1260}
set region_span {100 341.04}
set region_patterns {u_clock_control.u_core_reset.*}

# Placement plan of the top's units (specification, "Placement of the top's units"): each entry names a region,
# the units whose cells it holds during global placement and its boxes. Attempt 3 takes the order of attempt 2
# over the whole height of the west strip, since in run 11 the regions sized at the placement density left the
# strip above 1,806 um empty and every row below it over capacity, and moves the derotator and the carrier phase
# copy into the corner and the south strip's band above the capture buffers, which run 11 left almost empty.
set unit_regions {
    {derotator {derotator {carrier phase copy}} {{10.08 11.34 290 223} {10.08 223 337 336} {341 223 1183 336}}}
    {front {{front end}} {{10.08 336 337 420}}}
    {track {{tracking loop} {chip decision}} {{10.08 420 337 1228} {10.08 1252 337 1300} {10.08 1228 100 1252}}}
    {advance {position_advance frame_stepper} {{10.08 1300 337 1360}}}
    {decoder {{packet decoder}} {{10.08 1360 337 2286}}}
}
set adc_region {260 500}
set north_corner_box {3030 2100 3210 2280}

# Power grid
set tm1_offset 4.24
set tm2_offset 56.16
set channel_span {1661.04 1701.04}
set channel_straps {VSS 1668.64 1678.64 VDD 1685.04 1695.04}
set channel_via_width 6.0
set channel_tracks {1665.86 1681.82 1697.78}

# Routing of the nets that cross a column
set crossing_layers Metal5-TopMetal2
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.0}
set strip_adjustments {TopMetal2 0.15}

# Nets that cross a column: the runs between the strip-end buffers and the partition pins
proc crossing_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match trial_run_*_net [$net getName]]} { lappend nets [$net getName] }
    }
    return $nets
}

# A pin on the partition's west edge, in Metal5
proc is_west_edge_pin {iterm} {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "Metal5" && [$box xMin] == 0} { return 1 }
        }
    }
    return 0
}

# Hold the crossing nets to the upper layers
proc hold_crossing_nets {} {
    source tools/hooks/net_layers.tcl
    hold_net_layers [get_nets [crossing_nets]] $::crossing_layers
}

# Drawn runs: the stack columns in the vertical channel, the stacks and Metal4 jogs in the halos beside the strips'
# edges, and the points of the strip-end buffer's pins that the wire lands on, in the cell's own coordinates
set run_buffer sg13g2_buf_4
set stack_columns {1665.86 1697.78}
set strip_stacks {338.34 3023.74}
set strip_jogs {337.54 3024.54}
set run_buffer_points {X {0.875 2.6} A {2.925 1.68}}
