Timing closure of the ring-head RTL
===================================

The RTL with ring heads in flops was taken from synthesis to a routed layout
on the frozen outline with the flow of commit 3cd2a80. ``signoff run --only
slack,electrical`` then found two classes of violation, and the due-time read
added afterwards brought a third long path. Each was fixed at its cause in
the flow or the RTL, and the layout was rebuilt from synthesis each time.

Shift mode hold across the ring crossing
----------------------------------------

The worst hold slack fell from +0.084 ns to +0.020 ns, in shift mode at the
fast corner::

    slack min hold 0.020236 u_ring_cross.u_sync_core.meta$_DFF_PN0_/D  u_ring_cross.request$_DFFE_PN0P_/Q
    slack min hold 0.026912 u_engine.u_config.hold_address[14]$_DFFE_PP_/D  u_ring_cross.held_address[14]$_DFFE_PP_/Q

In shift mode one tester source clocks ``clk`` and ``ring_clk``, so the 43
paths from the ring node's request and held words into the core are timed as
synchronous paths. In service they carry no hold check, and the flow repaired
hold with the functional constraints alone, so nothing kept their margin. The
previous layout met them by placement only.

``flow/shift_hold.tcl`` now runs after the clock tree, in a session of its own
with the shift constraints, and repairs hold there to the same 0.1 ns margin
as the functional repair. It found -0.072 ns before repair on the estimated
wires and left +0.100 ns.

Load of one buffer at the slow corner
-------------------------------------

With the shift repair in place, one pin broke its capacitance limit in every
mode at the slow corner::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap10354/X 300.7 fF (at most 300)

The buffer drives one pin 251 um away. The global routes estimated 0.13 pF on
that net, and the detailed route took a detour that extracted at 0.27 pF with
the router's nominal rules. Sign-off extracts the slow corner at 1.12 times
nominal, 0.30 pF. The repair on routed wires only acts on limits broken at
nominal, and the 25% margin at global routing is taken on the estimate.

``flow/detail_route.tcl`` now sizes up every driver within 12% of a slew or
capacitance limit on the extracted wires, after the routed repair, and routes
the nets of every cell that changed or moved again. It changed 2 to 4 cells in
each of the runs since.

Due-time read
-------------

The ``DUE(g)`` registers added a 44-way select of the due-time flops, whose
group came straight from the configuration block in the upper band. That path
became the worst of the routed layout at +0.524 ns. A copy of the group
beside the select, loaded every cycle, ends the long wire in a register.

Result
------

Sign-off slack and limit checks (``signoff run --only
slack,electrical,routing,antenna``) on each layout:

========================= ========== ========= ================== ==========
Layout                    Setup (ns) Hold (ns) Limits             Routing
========================= ========== ========= ================== ==========
Ring heads (bc4924a)      +0.976     +0.020    pass               not run
Shift hold repair         +0.934     +0.104    1 pin over 300 fF  not run
Slow-corner load margin   +1.067     +0.104    pass               pass
Due-time read (ccae1c4)   +0.524 *   +0.100 *  not run            not run
Group copy (97394f9)      +0.888     +0.098    pass               pass
========================= ========== ========= ================== ==========

The figures marked * are the router's own after detailed routing, since no
sign-off run was made on that layout. The last layout keeps 0.89 ns of setup
slack at the slow corner and 0.098 ns of hold at the fast corner, against
+0.783 and +0.084 ns at the last sign-off of the old RTL.

A whole sign-off of the last layout, with the testbench as it stood before the
latency was timed from ``DUE(g)`` reads, passed every check but two::

    ERROR goals        3 of 4 items passed
            error bench_due_latency_cycles: this run measured no figure bench_due_latency_cycles
    FAIL  record       12 of 22 items passed
    SIGNOFF FAIL hogfish (not signed off): 28 passed; failed: goals, record

The testbench then gained the latency timed at the pins, and the record was
renewed by the release run (*runs/release.rst*).
