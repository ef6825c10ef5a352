Abstract and timing views of release 1.1
========================================

Two faults of the 1.0 hand-off views were found by reading them back as a chip
team would: the abstract could not be routed onto, and the timing views read
0.3 ns less setup margin than the sign-off command.

Abstract
--------

The 1.0 abstract was written with ``write_abstract_lef -bloat_occupied_layers``,
which covers every used layer over the whole die with one obstruction, the
pins and the TopMetal2 supply taps included. The LEF step now cuts the
obstruction around each pin by its layer's least spacing from the technology
LEF (0.21 um on Metal2 and Metal3, 2.0 um on TopMetal2), checks against the
GDS that each opening holds only the pin's own metal, and gives each supply
tap a 14 um lane to the die edge. The other used layers stay closed.

The new ``reach`` read-back places the block 100.8 um inside a chip die in
the router, routes a wire from a port on the facing die edge to every signal
pin, draws a TopMetal2 wire onto every tap, and checks the router's
violations, its DRC, the clearance of every chip wire to the obstruction and
that every pin is joined to its port by metal:

===============================  ====================  ====================
Figure                           1.0 abstract          1.1 abstract
===============================  ====================  ====================
Router and DRC violations        18 and 18             0 and 0
Chip wires within the spacing    110 (98 signal, 12    0
of the obstruction               supply)
Pins not joined to their ports   0                     0
``make check-views``             10 passed, 1 failed   11 passed, 0 failed
===============================  ====================  ====================

The 18 violations on the 1.0 abstract are the 12 supply wires shorting the
obstruction and 6 shorts between VDD and VSS wires. Neither router objected
to the 1.0 abstract's signal pins, which it reached under the obstruction
without a report, so the clearance check is what fails them. The figures of
the 1.0 abstract are from its views of the 1.0 layout, and those of the 1.1
abstract from the views of the same layout and then of the ECO's.

Timing views against sign-off
-----------------------------

On the 1.0 layout the read-back timed the func mode at +0.594 ns setup at the
slow corner, and the sign-off command at +0.888 ns, on the same worst path,
``u_engine.u_wheel.due[34][3]`` to ``u_engine.u_wheel.stage1_due[8][6]``.
Each input was swapped in turn with sign-off's own:

=============================  ========  ========  ================  ========
Slow corner, worst path (ns)   Views     Views,    Platform library  Sign-off
                               1.0       via fix   and views' SPEF
=============================  ========  ========  ================  ========
Launch clock                   2.258     2.332     2.298             2.278
Data path                      6.936     6.943     6.758             6.678
Capture clock                  1.946     2.007     2.046             2.031
Reconvergence credit           0.192     0.197     0.161             0.159
Setup time                     0.433     0.433     0.430             0.429
Slack                          0.594     0.579     0.803             0.888
=============================  ========  ========  ================  ========

The timer, the written constraints, the derates, drivers, loads and the SPEF
scaling gave the same slack both ways, within 0.1 ps. Three inputs differed:

* The database held 2 ohm per cut on Via1 to Via4, left by the flow's wire
  estimates, where the technology LEF gives 20. The views and the routed
  clock tables now take each layer's resistance from the LEF
  (``scripts/lef_resistance.tcl``), which moved the slow read-back by -0.016
  ns and the clk skew at the slow corner from 0.210 to 0.238 ns, against
  0.237 ns from sign-off.
* The views use the kit's cell library (revision 0.1.4), with which the
  block was built, and sign-off the platform's copy (revision 0.1.3).
  Revision 0.1.4 gives input pins a range of capacitance, so setup paths see
  about 2% more load a stage: 0.224 ns at the slow corner.
* The router's extraction found 2.6% more capacitance than sign-off's from
  the same rules (498.3 against 485.6 pF at nominal): 0.085 ns at the slow
  corner, under 5 ps at the others.

The views stay on the kit's library, and the integration notes state the
difference and its cause, because the chip must time its own cells and the
block's model with one library. On the 1.1 layout the read-back gives
+0.561 ns at the slow corner against +0.756 ns from sign-off.

Not checked
-----------

The clearance of the reach check was not compared with a chip router other
than the two at hand. The study's scripts that swapped sign-off's inputs in
were not kept.
