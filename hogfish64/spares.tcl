# Hogfish-SHP 64 spare cells

# Names of the spares; each tie cell takes the spare's name and _tie, so that a
# later ECO finds them as it finds those of the 1.x line
set spare_prefix eco_spare_

# A unit of 20 cells, the same as the 1.x line's. A spare flop is a plain flop
# with reset, which joins a chain through a spare mux in front of its D pin
# once it is taken into use.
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

# Clusters: name, centre, units and reason. A centre given as a module's path
# is the median place of that module's cells at the time the spares go in. The
# other centres were chosen on the derivative's placement without spares so
# that every standard cell lies within the reach below.
set spare_clusters {
    config   u_core.u_engine.u_config   1.5 "configuration registers"
    ring_ops u_core.u_engine.u_ring_ops 1.5 "ring operations and the move's link updates"
    mover    u_core.u_engine.u_mover    1.5 "moves FIFO control"
    tap      u_core.u_tap               1.5 "TAP and test registers"
    south_1  {300 360}   1 "lower band, west, credit logic and the C1 ports"
    south_2  {700 360}   1 "lower band, credit logic between C1 and C2"
    south_3  {1100 400}  1 "lower band, wheel and the C2 ports"
    south_4  {1450 400}  1 "lower band, wheel"
    south_5  {1780 330}  1 "lower band, east, wheel and output logic above EF"
    lower_1  {300 650}   1 "lower band under P, credit logic and the P port"
    lower_2  {700 650}   1 "lower band under P, credit logic and the P port"
    lower_3  {1150 650}  1 "lower band, wheel and time base"
    lower_4  {1650 680}  1 "lower band, east, wheel"
    middle_1 {940 1180}  1 "gap between C3 and L1, wheel, ring node and crossing"
    middle_2 {1670 1090} 1 "east of L1, the D port"
    middle_3 {1400 820}  1 "wheel below the D macro"
    north_1  {200 1300}  1 "upper band, west, credit logic and the C3 ports"
    north_2  {350 1550}  1 "upper band, intake and link logic below NF"
    north_3  {1150 1300} 1 "upper band, ring operations, wheel and the L1 ports"
    north_4  {1250 1480} 1 "upper band, ring operations and the L2 ports"
}

# Furthest any standard cell may lie from a cluster centre, in microns
set spare_reach 430
