Clock tree
==========

The core clock enters on the west edge and is buffered to the centre of the die,
where the three root clock gates stand side by side (fixed there by the
floorplan) and a root buffer inserted before the tree drives the always branch
and the gates. The tree builder then builds the always, wheel, engine and bist
branches below them, and the ``ring_clk`` and ``tck`` trees from their pins.
Every SRAM clock pin is asked for 0.9 ns ahead of the registers of its branch
at the slow corner; the tree builder takes that as skew and taps the SRAM pins
from an earlier point of the branch.

SRAM clock offset
-----------------

An earlier SRAM clock lengthens the read paths (macro clock-to-output of 6.4 to
6.6 ns into the wrapper read register) and pays for the macros' input hold of up
to 1.03 ns, and it shortens the setup of the paths into the macros. The offset
was chosen from the slack at the macro pins after the tree, before repair, on
the 64-group netlist (``scripts/clock_branches.tcl``):

========= ================= =========== =========== =========== =========== ============
Asked     Reached, slow     Input setup Read setup  Input hold  Input hold  Register
(ns)      and fast (ns)     slow (ns)   slow (ns)   slow (ns)   fast (ns)   skew slow
========= ================= =========== =========== =========== =========== ============
none      0.02, 0.01 late   2.201       0.377       -0.734      -0.318      0.065 ns
0.8       0.80 / 0.34       1.333       1.197       0.051       0.009       0.050 ns
0.9       0.94 / 0.41       1.239       1.262       0.163       0.075       0.069 ns
1.0       1.03 / 0.51       1.062       1.358       0.217       0.157       0.150 ns
========= ================= =========== =========== =========== =========== ============

At 0.9 ns the read paths and the input setup have the same slack, and input hold
is met at both corners before any hold repair. 1.0 ns gains hold but pushes the
register skew to the 0.15 ns bound, so the flow keeps 0.9 ns
(``SRAM_CLOCK_OFFSET``). Hold repair then pads the inputs to the 0.1 ns margin
that the SRAM inputs need.

Result
------

On the 44-group netlist after the tree and repair (``make cts``), with
placement wires::

    Clock: ring_clk delayed by 5 cells, 0.037 ns behind the core registers at slow
    Clock: setup WNS 1.260 ns, TNS 0.00 ns at slow
    Clock: hold WNS 0.100 ns, TNS 0.00 ns at fast
    Clock: engine branch clocks its macros 0.968 ns ahead of its registers at slow

Insertion by branch, minimum to maximum, after the tree and after routing
(extracted, ``scripts/clock_branches.tcl``):

================= ======= ================ ================ ================ ================
Branch            Sinks   Tree, slow (ns)  Tree, fast (ns)  Routed, slow     Routed, fast
================= ======= ================ ================ ================ ================
always registers  250     2.262 - 2.291    1.039 - 1.060    2.048 - 2.183    0.895 - 0.949
always SRAM pins  2       1.320            0.644            1.182            0.526
wheel registers   1,748   2.252 - 2.285    1.070 - 1.115    2.126 - 2.189    0.945 - 0.979
engine registers  3,389   2.235 - 2.293    1.043 - 1.118    2.053 - 2.173    0.906 - 0.966
engine SRAM pins  34      1.283 - 1.331    0.635 - 0.688    1.142 - 1.233    0.520 - 0.555
bist registers    35      2.275 - 2.288    1.056 - 1.063    2.126 - 2.135    0.928 - 0.931
ring_clk          146     2.238 - 2.242    0.948 - 0.952    2.111 - 2.117    0.889 - 0.893
tck               79      0.429 - 0.431    0.192 - 0.195    0.395 - 0.404    0.174 - 0.178
================= ======= ================ ================ ================ ================

The register skew of ``clk`` over all four branches is 0.058 ns at slow and
0.079 ns at fast after the tree, and 0.141 ns and 0.084 ns routed. The SRAM
pins stay 0.92 to 0.97 ns ahead of their registers at slow and 0.39 to 0.43 ns
at fast.

The register insertion is about 0.9 ns longer than a tree without the SRAM
offset, because the builder delays the registers rather than advancing the
SRAM pins. The 5% derates on the part of the clock paths that launch and
capture do not share cost that much again on paths that cross branches.

Register ring clock
-------------------

A first sign-off timing run of the routed block failed hold in shift mode, where
``clk`` and ``ring_clk`` come from one tester source in phase: the ring tree was
1.8 ns shorter than the core tree, so the ring-to-core synchronizer stages
(42 ends) and the ring's flop at the end of chain 7 missed hold::

    fail hold/shift/slow_1p08V_125C: -1.1374 ns (at least 0), u_ring_cross.request$_DFFE_PP0P_/Q to u_ring_cross.u_sync_core.meta$_DFF_PP0_/D; 42 of 16515 endpoints miss
    fail output_hold/shift/slow_1p08V_125C: -0.32857 ns (at least 0), u_ring_node.ring_out_valid$_DFF_PP0_/Q to scan_out[7]

``flow/clock.tcl`` now adds delay cells at the ``ring_clk`` pin after the tree
until the ring registers' mean insertion is within half a cell of the core
registers' (five cells on the layout above).
The two clocks are asynchronous in the other modes, where every crossing is
bounded with ``-ignore_clock_latency`` and the ring's port budgets count from
the mean arrival, so the delay costs nothing there.

Not checked
-----------

Shift-mode hold through the lockup latches with the built tree was not looked
at here. The clock report of the sign-off command counts the registers of one
level only, so its skew figure is not the per-branch table above.
