Repair after legalization
=========================

A rerun of the placement on the RTL that carries the winner's due time, with
the macros unchanged to within 5 nm, came out at -3.874 ns on a single end, where
the run before had -0.935 ns.

Cause
-----

The design repair that follows global placement adds buffers on long nets at
the points that the nets' wires pass, many of them over the P and C3 macros.
Legalizing then moves them off the macros, 117 cells by more than 50 um and the
farthest by 245 um (``rebuffer11080`` from 458.5, 862.6 to 458.9, 1,107.5 um),
and leaves long wires behind gates that were sized for short ones::

    1    0.157    2.808    2.294    5.741 v _58386_/Y (sg13g2_nand4_1)
    1    0.146    3.853    3.819    9.560 ^ _58402_/Y (sg13g2_nor4_1)
    -3.874   slack (VIOLATED)  u_wheel.rotation_group[1] -> u_wheel.rotation_due[2]

Fix
---

``flow/place.tcl`` repairs slew, load and fanout a second time on the legal
placement, then legalizes again (the second pass moved no cell). The first pass
found 65 slew, 18 load and 1 fanout violations, the second 3 slew violations.

Placement draws
---------------

With the fix, four draws of the placer on the same floorplan show how far the
placement figure moves by chance on this netlist:

====== =========== ============ ==============================================
Seed   Setup WNS   Setup TNS    Worst end
====== =========== ============ ==============================================
1      0.000 ns    0            u_port_d.mask (winner, stage 3)
2      -0.895 ns   -2.63 ns     u_wheel.stage2_due (stage 2, 2.4 ns of wire)
3      -1.270 ns   -53.09 ns    u_port_d.mask (winner, stage 3)
4      -0.661 ns   -22.10 ns    u_wheel.served_due (winner, stage 3)
====== =========== ============ ==============================================

Every draw fails on the same logic: the wheel's later tournament stages and the
winner's fanout to the descriptor port and the served mask, over paths of 1.7 to
2.2 mm. The flow keeps seed 1; the spread of about 1.3 ns is why the placement
target needs the RTL fixes rather than a lucky draw.

Not checked
-----------

Only seed 1 went on to the clock tree.
