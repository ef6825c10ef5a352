Wheel region trial
==================

On the RTL that carries the winner's due time, the wheel's 2,249 flip-flops
spread from the lower band through the pocket above the D macro and east of L1
into the upper band, and its worst paths (winner to the descriptor port and to
the served mask, descriptor read data to the due registers) carry 2 to 3 ns of
buffers over 1.5 to 2 mm. One trial placed the wheel under D, as the plan draws
it, with an inclusive region over the lower band east of the spine gap
(814.6 to 1,870.1 um by 271.1 to 594.9 um) holding every cell named
``u_engine.u_wheel.*``.

Result
------

=============================== =========== ============== ==========
Placement                       Setup WNS   Setup TNS      Overflow
=============================== =========== ============== ==========
No region (``make place``)      -0.935 ns   -158.72 ns     below 0.1
Wheel region                    -7.051 ns   -1,614.52 ns   0.098
=============================== =========== ============== ==========

::

    -7050.6 u_engine.u_wheel.stage1_due[2] <- u_engine.u_wheel.due[9]  logic 3738 buf 3158 wire 7434 ps, 3,783 um

Cause
-----

The flat netlist names only the wheel's registers; its compare and mux gates
carry generated names and stay outside the group. The region pulled the
registers under D while their logic stayed spread over the band, so each
tournament path crossed the die twice.

Decision
--------

No region for the wheel. The fixes stay in the RTL (see the first placement
record), and a region comes back only with synthesis that keeps the wheel as a
module, so that its gates can join the group.
