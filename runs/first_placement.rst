First placement
===============

The first placement of the full RTL (``GROUPS`` = 64) has the macros in their
four rows, scan flops swapped in after the floorplan, eight chains stitched by
location after a first global placement, then timing-driven placement, port
buffers and design repair. Timing is the functional mode at the slow corner with
ideal clocks, 0.25 ns setup uncertainty and 5% derates.

Results
-------

The first placement, on the RTL that ranked groups by lateness:

====================== ===================
Figure                 Value
====================== ===================
Setup WNS (slow)       -0.300 ns
Setup TNS (slow)       -6.86 ns
Failing endpoints      57
Hold WNS (fast)        -0.252 ns, not repaired
Instances              43,869 (5,245 buffers, 542 ties)
Utilization            56.2% of the core
Scan                   6,021 flops, 8 chains of 752 and 753, 4 lockup latches
====================== ===================

The target at placement is -0.42 ns. All failing ends sat in two groups::

    -300.2 u_engine.u_wheel.stage1_index[14] <- u_engine.u_time_base.time_now   logic 5194 buf 1396 wire 915 ps
    -241.5 u_engine.u_port_d.mask            <- u_engine.u_wheel.stage2_key[3]  logic 5077 buf 1227 wire 1325 ps

The first is the lateness subtract in series with two compare levels of the
wheel's first tournament stage, behind a time base that fans out to 64
subtractors. The second is the last tournament stage feeding the descriptor
port's request merge, whose OR of all requests loads 134 address, data and mask
registers. Both went back to the RTL with fixes that keep the latency: compare
due times in the tournament, and load the port's data and mask on write
requests only.

The wheel now compares due times, and its first stage is off the list
(-0.04 ns). The second RTL also carries the winner's due time out of the
tournament, and its placement is worse: the winner and the descriptor read data
now fan out over 1.5 to 2 mm of the lower band, with 2 to 3 ns of buffers on each
path::

    -934.9 u_engine.u_port_d.data   <- u_engine.u_wheel.stage2_due[1]  logic 4379 buf 2397 wire 1583 ps
    -503.6 u_engine.u_wheel.due[45] <- u_engine.u_mem_d.a_q            logic 2663 buf 3134 wire 2090 ps

==================================== ============ =========== ============ ==========
RTL                                  Stage        Setup WNS   Setup TNS    Hold WNS
==================================== ============ =========== ============ ==========
Lateness compare                     placement    -0.300 ns   -6.86 ns     -0.252 ns
Lateness compare                     clock tree   +0.179 ns   0            +0.050 ns
Due compare                          placement    +0.124 ns   0            -0.255 ns
Due compare, winner due carried      placement    -0.935 ns   -158.72 ns   -0.268 ns
Due compare, winner due carried      clock tree   +0.281 ns   0            +0.050 ns
==================================== ============ =========== ============ ==========

Part of the last placement's miss is a sizing gap that placement leaves for the
repair behind the tree: on the worst path an and3_1 drives 0.191 pF, and a
placement ECO (``make eco``) that replaces it by an and3_2 alone takes WNS to
-0.504 ns and TNS to -56.26 ns.

The clock tree rows are trials (``make cts``) with setup and hold repair on
placement wires; the clock gates are reached 1.6 ns before the last registers,
which the gates' enable paths pay for. Placement holds no timing repair, so the
placement rows show the netlist as synthesized and buffered.

Checks
------

``scripts/check_floorplan.py`` passed on the placed DEF. The placed netlist is
equivalent to the RTL (replace mode, scan enable held at 0, 10 macros
compared at their pins, 30 s). The early sign-off run passed lock, sdc,
constrained and exceptions in all four modes once the scan pins were given a
budget outside shift mode (see below).

Without that budget the sign-off limits give the scan pins a budget in shift
mode alone, while the constraints must still give every port a delay in every
mode::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

The constraints give the scan pins the notification budget (3.3 ns) outside
shift, and the sign-off configuration needs a matching ``[[timing.port]]``
entry for ``scan_in*`` and ``scan_out*`` in the func, capture and mbist modes.

Not checked
-----------

Global routing (overflow), shift-mode hold with the tree, the early clock of the
SRAMs, static drop and routing DRC were not run.
