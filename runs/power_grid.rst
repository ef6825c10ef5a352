Power grid structure
====================

The grid has Metal1 rails, Metal5 straps over the rows and across the macros'
Metal4 supply pins, and a TopMetal1 and TopMetal2 mesh, fed at six TopMetal2
taps per rail. The first attempts built all of it as one grid, and the grid
generator stopped on the full floorplan.

Cause
-----

With the Metal5 straps in the same grid as the rails, and the rails joined to
TopMetal1 by via stacks, the grid generator takes every run of rails between two
Metal5 straps for an unconnected channel, such as the rows from 260.6 to
279.9 um across the whole core, and stops because it cannot repair them (the log
lines are kept with the tools).

Joining the rails to the Metal5 straps above them cuts the count but still stops
at the gaps between macros, and where rail and strap run together the connection
becomes one via array along the whole row, which would lay Metal2 to Metal4 bars
across every vertical routing track.

Fix
---

``flow/power.tcl`` builds the grid in two passes. The first pass builds the
rails, the top mesh with rail vias up to TopMetal1, and a macro grid whose
Metal5 straps (15.12 um pitch, so that the short VDDARRAY! pins of the 64-word
macro get one strap of each net) join the Metal4 pins to TopMetal1. The second
pass keeps those wires as an existing grid and adds the Metal5 straps over the
rows, each pair over a VSS rail and the VDD rail one row up, joined to TopMetal1.

=========================================== ================== =================
Grid                                        Remaining channels check_power_grid
=========================================== ================== =================
One grid, rails joined to TopMetal1         71                 not reached
One grid, rails also joined to Metal5       23                 not reached
Two passes (``flow/power.tcl``)             0                  VDD and VSS clean
=========================================== ================== =================

Not checked
-----------

Static drop and current density are not analysed yet; the six taps per rail are
block pins on the outermost TopMetal2 straps, at one sixth, one half and five
sixths of the width.
