Timing exceptions
=================

The block is timed in four modes (func, shift, capture and mbist), each from
its own SDC in ``constraints/``, which sources the shared
``hogfish_common.sdc``. The whole sign-off of the released layout counts 29
exceptions over the four files, covering 9,162 of 64,901 timed endpoints::

    PASS  exceptions   3 of 3 items passed
            reasons pass 0 of 29 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
            paths pass 0 of 29 exceptions match no path in any mode
            blanket pass none
    figures: timed_endpoints=64901 exceptions=29 excepted_endpoints=9162

The 29 are distinct SDC lines, case analyses included. The six lines of
``hogfish_common.sdc`` apply in every mode, so the table below holds 47 rows.
The endpoint figure of sign-off is the sum of the path exceptions' endpoints
over the modes. It leaves out case analysis.

Counts
------

The counts come from the routed layout built from commit 97394f9 (ring heads
in flops, ``DUE(g)`` registers) with the SDC of the release.
``scripts/exception_endpoints.py`` reads each mode in OpenSTA at the slow
corner and prints one row for each exception:

::

    python3 scripts/exception_endpoints.py build/phys/final/final.v

A path exception is counted by the endpoints of the paths that it names. A
case analysis is counted by the endpoints of the paths through its pin or port
once the constant is lifted, unconstrained paths included. The path exceptions
add up to 9,162, the figure of the sign-off report. On the layout of the third
whole sign-off (commit e809364, SDC of 6a0f233) the same script counted 27
exceptions and 7,750 endpoints. The two new lines hold the scan session flag
at 1 in shift and capture, and the rest of the growth is the new flops of the
ring heads behind the reset pins in the scan modes.

The exceptions of ``hogfish_common.sdc`` are:

================  ==============================================  ==================================================
Lines             Exception                                       Reason
================  ==============================================  ==================================================
55, 56            ``set_max_delay 8.333`` and                     Resets are asserted at any time and released
                  ``set_false_path -hold`` from ``rst_n``,        through synchronizers, so only the path to the
                  ``ring_rst_n`` and ``trst_n``                   first stage is bounded, to one core period.
60, 61            the same pair from ``tck`` to ``clk``           Crossings to and from the TAP pass through
62, 63            the same pair from ``clk`` to ``tck``           synchronizers or carry a level that is static
                                                                  while the core is held.
================  ==============================================  ==================================================

The mode files add the ring crossing (a ``set_max_delay 8.333`` and
``set_false_path -hold`` pair in each direction between ``ring_clk`` and
``clk``), whose reason is that the ring node and the core exchange a
four-phase handshake with data held stable while the request is open. The
case analyses carry the reasons given in the table.

=======  ===================  ===============================================  =========
Mode     SDC line             Exception and reason                             Endpoints
=======  ===================  ===============================================  =========
func     func 13              ``scan_en`` 0: held low in service                   5,899
func     func 16              ``test_mode`` 0: SCAN_MODE is not loaded in          2,737
                              service
func     func 20              scan session flag 0: set only by scan mode and         616
                              cleared by the core reset that must follow it
func     common 55, 56        resets, each                                            16
func     common 60, 61        ``tck`` to ``clk``, each                                 4
func     common 62, 63        ``clk`` to ``tck``, each                                12
func     func 27, 28          ``ring_clk`` to ``clk``, each                           43
func     func 29, 30          ``clk`` to ``ring_clk``, each                           36
shift    shift 10             ``test_mode`` 1: SCAN_MODE stays loaded while        2,127
                              the chains shift
shift    shift 14             scan session flag 1: set at the first TCK edge           3
                              under SCAN_MODE, kept until the core reset
                              after it
shift    common 55, 56        resets, each                                         2,126
shift    common 60, 61        ``tck`` to ``clk``, each                                 2
shift    common 62, 63        ``clk`` to ``tck``, each                                12
capture  capture 13           ``scan_en`` 0: capture pulses come with scan         5,899
                              enable low
capture  capture 16           ``test_mode`` 1: SCAN_MODE stays loaded through      2,127
                              capture
capture  capture 20           scan session flag 1: as in shift                         3
capture  common 55, 56        resets, each                                         2,126
capture  common 60, 61        ``tck`` to ``clk``, each                                 2
capture  common 62, 63        ``clk`` to ``tck``, each                                12
capture  capture 27, 28       ``ring_clk`` to ``clk``, each                           43
capture  capture 29, 30       ``clk`` to ``ring_clk``, each                           36
mbist    mbist 13             ``scan_en`` 0: held low while MBIST runs             5,899
mbist    mbist 16             ``test_mode`` 0: MBIST runs under its own            2,737
                              instruction
mbist    mbist 20             scan session flag 0: as in func                        616
mbist    common 55, 56        resets, each                                            16
mbist    common 60, 61        ``tck`` to ``clk``, each                                 4
mbist    common 62, 63        ``clk`` to ``tck``, each                                12
mbist    mbist 27, 28         ``ring_clk`` to ``clk``, each                           43
mbist    mbist 29, 30         ``clk`` to ``ring_clk``, each                           36
=======  ===================  ===============================================  =========

The path exceptions cover 222 endpoints in func and in mbist, 4,280 in shift
and 4,438 in capture, 9,162 in all.

Why no functional path is hidden
--------------------------------

No exception removes a setup check between registers of one clock. Every path
exception is a pair of a ``set_max_delay`` of one core period (8.333 ns) and a
``set_false_path -hold`` with the same ends, so each path that it names is
still bounded, and only the hold check of an asynchronous crossing goes. The
three clocks have no common period (120, 25 and 20 MHz), and the crossings
check of the third sign-off found every crossing with the scheme that its
[[crossing]] entry lists.
In func the 16 reset endpoints are the clears of the four reset
synchronizers, the bypass mux inputs behind them and the clears of the TAP
hold flops. The ``tck`` to ``clk`` endpoints are the MBIST start and abort
synchronizer and the core synchronizer clears that the holds assert. The
``clk`` to ``tck`` endpoints are the 12 first stages of the status
synchronizer. The ring endpoints are the handshake synchronizers, the held
request and answer words (loaded only under a synchronized request or
acknowledge) and ``scan_out``. The 2,126 reset endpoints of the scan modes are
the flops that the reset pins clear directly while the synchronizers are
bypassed, a path that exists only with ``test_mode`` set. Each case analysis
holds a test control at the value that its mode requires, and every path that
it removes is timed in another mode: the scan paths behind ``scan_en`` in
shift, the synchronizer paths behind ``test_mode`` in func and mbist, and the
bypass paths in shift and capture. The scan session flag is 0 in service
because only ``test_mode`` sets it and only a core reset clears it, and a core
reset must follow scan mode (*Hogfish-SHP Specification*, Scan).

Fixed names for the test controls
---------------------------------

The mode SDCs named the flops of ``test_mode`` and the scan session flag by the
names that synthesis gave them (``u_tap.test_mode$_DFF_PN0_/Q``). Such a name
changes with the synthesis tool or its settings, and the hand-off SDC carried
it to integration. Both registers now sit in ``hogfish_test_register``, whose
output passes through an instantiated ``sg13g2_buf_2``, and every mode sets the
case analysis on that cell's output. The floorplan marks both buffers
dont_touch, so that repair neither removes nor resizes them, and stops if one
is missing. The registers stay on ``tck`` and out of the scan chains.

==========================  ===================================  ====================================
Register                    Before                               After
==========================  ===================================  ====================================
``test_mode``               ``u_tap.test_mode$_DFF_PN0_/Q``      ``u_tap.u_test_mode.u_buffer/X``
scan session flag           ``u_tap.scan_core$_DFF_PP0_/Q``      ``u_tap.u_scan_core.u_buffer/X``
==========================  ===================================  ====================================

The new SDC (commit 55d5a18) was read on a fresh synthesis and placement of
the changed RTL, with these results:

======================================  =======================  =======================
Figure                                  SDC of 6a0f233,          SDC of 55d5a18,
                                        routed layout            placed layout
======================================  =======================  =======================
Exceptions                              27                       27
Endpoints under path exceptions         7,750                    7,750
Timed endpoints                         60,397                   60,397
Endpoints behind each case analysis     as in the table          unchanged
======================================  =======================  =======================

The early sign-off run on the placed layout passed its ``lock``, ``sdc``,
``constrained`` and ``exceptions`` checks, and OpenSTA read all four SDCs on
the placed netlist without a name that matches nothing. The same script on the
routed layout of the third sign-off, with the new SDC, stops on
``Warning 363: hogfish_func.sdc line 16, pin 'u_tap.u_test_mode.u_buffer/X' not found``,
and the flow gate still rejects ``tests/cases/gate_no_match.sdc``. The placed
netlist was proved equal to the RTL, and the ``resets`` and ``tap_mbist`` runs
of the testbench passed in the simulator that sign-off uses.

The crossings, equivalence and RTL checks of sign-off passed on the routed
layout of the ring-head RTL, with the name ``u_tap.u_scan_core.stored`` in the
reset crossing of the sign-off configuration.
