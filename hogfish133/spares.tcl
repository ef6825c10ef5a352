# Hogfish-SHP 133 spare cells

# Names of the spares; each tie cell takes the spare's name and _tie, so that a
# later ECO finds them as it finds those of the 1.x line
set spare_prefix eco_spare_

# The unit of release 1.1, 20 cells. A spare flop is a plain flop with reset,
# which joins a chain through a spare mux in front of its D pin once it is
# taken into use.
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

# Clusters of release 1.1: name, centre, units and reason. The first four sit at
# the median place of their module's cells, the logic that a change of register
# access or move handling would touch. The others keep 1.1's centres in the
# macro-free rows of the same floorplan, except north_1, which moved 50 um
# south so that it also reaches the repair buffers that the grade's placement
# puts between the spine rows at the west edge.
set spare_clusters {
    config   u_engine.u_config   1.5 "configuration registers"
    ring_ops u_engine.u_ring_ops 1.5 "ring operations and the move's link updates"
    mover    u_engine.u_mover    1.5 "moves FIFO control"
    tap      u_tap               1.5 "TAP and test registers"
    south_1  {250 420}  1 "lower band, west"
    south_2  {700 420}  1 "lower band, credit"
    south_3  {1150 420} 1 "lower band, wheel"
    south_4  {1600 420} 1 "lower band, east"
    middle_1 {940 700}  1 "gap between the P and D macros"
    middle_2 {1250 650} 1 "wheel, above the output macro"
    middle_3 {940 920}  1 "gap between the C3 and L1 macros"
    middle_4 {1670 920} 1 "east of the L1 macro"
    north_1  {250 1150} 1 "upper band, west, and the west end of the spine rows"
    north_2  {1250 1200} 1 "upper band, wheel and server"
    north_3  {1700 1250} 1 "upper band, east"
    north_4  {450 1350} 1 "upper band, between the credit and configuration logic"
}

# Furthest any standard cell may lie from a cluster centre, in microns
set spare_reach 430
