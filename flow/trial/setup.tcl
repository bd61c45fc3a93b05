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

# Placement plan of the top's units, attempt 1. The hub of the data flow, from the front end to the tracking loop
# and the packet decoder with the registers that drive the partition inputs, stands in the south-west corner and
# along both strips from it, where the routes have both strips' widths. The SRAMs move to the east end of the south
# strip, the ADC pins to the corner, and the test pins stay on the south edge, west of the SRAMs (from run 12).
set hub_units {{front end} derotator {chip decision} {tracking loop} {carrier phase copy} position_advance
    frame_stepper {packet decoder}}
# Runs 14 and 15 let the hub spread into a band above the SRAMs. Both crowded the corner more than run 12, whose hub
# filled its box to 66%, so run 16 keeps run 12's box. The SRAMs end 10 um further west, since at x = 3,190 um the
# code store's grid left a TopMetal1 spacing fault against the core edge's supply.
set hub_boxes {{10.08 11.34 1462 336}}
set hub_patterns {}

# Run 18: the packet decoder's host side (host interface, parser, the streams' FIFOs and the host reset
# synchronizer) stands beside the host pins on the north edge, as the specification registers each port next to its
# pins, and the corner's mouth is left open again, since holding it to 30% of its rows crowded the corner
# more (run 17).
set host_units {{host interface}}
set host_boxes {{10.08 2080 337 2286}}

set adc_region {20 330}
set test_side bottom
set test_region {1000 1450}
set sram_end_x 3180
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
