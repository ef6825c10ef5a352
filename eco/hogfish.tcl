# Hogfish 1.1 ECO settings

# Names of everything the ECO adds
set eco_prefix eco_

# Fill removed around each new cell, in microns each side, and in rows above and below
set eco_fill_window {12.0 1}

# A base net whose new loads lie further than this from its driver, in microns,
# drives them through a buffer placed beside the driver
set eco_isolate_reach 80.0
set eco_isolate_cell sg13g2_buf_2

# Most loads on a clock leaf, the library's fanout limit. A new register joins
# only a leaf with room.
set eco_clock_fanout 8

# Margins of the repair on the touched paths. Setup aims at release 1.0's slack
# at its route stage (0.901 ns), so that new logic is repaired until it no
# longer sets the worst path. Only new cells can change, so base paths under the
# margin are left as they are. Hold and the limits keep the 1.0 margins.
set eco_setup_margin 0.9
set eco_hold_margin 0.1
set eco_design_margin 25

# Rounds of antenna repair and routing before the stage gives up
set eco_antenna_rounds 3

# Spare cells
# A unit of 20 cells covers what a metal-only fix most often needs: inverters
# and buffers to mend polarity and drive, two-input NAND, NOR, AND and OR gates
# for a changed condition, muxes for a new select, and flops with reset for a
# missed state bit. A spare flop that is taken into use joins a scan chain
# through a spare mux in front of its D pin, since a scan flop spare would be
# counted as a flop left out of the chains.
set spare_unit {
    sg13g2_inv_1 4
    sg13g2_nand2_1 3
    sg13g2_nor2_1 3
    sg13g2_and2_1 2
    sg13g2_or2_1 2
    sg13g2_mux2_1 2
    sg13g2_buf_2 2
    sg13g2_dfrbpq_1 2
}

# Clusters: name, centre in microns, units and reason. The first four sit at the
# median place of their module's cells in the 1.0 layout, where the move logic
# and the register access that the 1.1 change touched lie, and get one and a
# half units. The others spread one unit each over the macro-free rows, so that
# every standard cell lies within 430 um of a cluster centre.
set spare_clusters {
    config   668 1221 1.5 "configuration registers, u_engine.u_config"
    ring_ops 932 1297 1.5 "ring operations and the move's link updates, u_engine.u_ring_ops"
    mover   1573 1418 1.5 "moves FIFO control, u_engine.u_mover"
    tap      822 1478 1.5 "TAP and test registers, u_tap"
    south_1  250  420 1 "lower band, west"
    south_2  700  420 1 "lower band, credit"
    south_3 1150  420 1 "lower band, wheel"
    south_4 1600  420 1 "lower band, east"
    middle_1 940  700 1 "gap between the P and D macros"
    middle_2 1250 650 1 "wheel, above the output macro"
    middle_3 940  920 1 "gap between the C3 and L1 macros"
    middle_4 1670 920 1 "east of the L1 macro"
    north_1  250 1200 1 "upper band, west"
    north_2 1250 1200 1 "upper band, wheel and server"
    north_3 1700 1250 1 "upper band, east"
    north_4  450 1350 1 "upper band, between the credit and configuration logic"
}

# Fill cleared for each cluster, in microns each side
set spare_window {30.0 15.0}
