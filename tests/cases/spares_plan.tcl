# Spare plan of the checker's cases

set spare_prefix eco_spare_
set spare_unit {
    sg13g2_inv_1 1
    sg13g2_dfrbpq_1 1
}
set spare_clusters {
    west {100 100} 1 "one cluster"
}
set spare_reach 430
