Second whole sign-off
=====================

The second whole run took the layout of the RTL at commit 9a3eb65 (MBIST
start dropped on a core reset) and the bench of commit c8b45a9. It was stopped
during DRC, once three checks had failed, so that the layout could be rebuilt.

::

    FAIL  crossings    11 of 16 items passed, 93 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.ring_out_data[12] (ring_clk) to scan_out[7] (clk)
    FAIL  electrical   33 of 37 items passed, 184 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst max_cap10370/X 309.3 fF (at most 300), rebuffer4352/Y 302.3 fF (at most 300)
    FAIL  gatesim      23 of 24 items passed, 379 s
            fail final/test=tap_mbist: fails from seed2, seed3, ones: BENCH FAIL: tap_mbist, 1 errors, after: ERROR 74267.1 ns, cycle 8912: PERIOD(0) read 00000016, expected 0000001e
    PASS  mutants      2 of 2 items passed, 534 s

Causes and fixes
----------------

The gate-level failure was a real fault. In ``tap_mbist`` the bench shifts
random patterns through the chains in scan mode. The last pattern left a write
request in the pin registers of the descriptor macro, and the macro took it
as soon as test mode ended, before the core reset could clear those
registers, which reset synchronously. PERIOD(0) lost one bit. The RTL passed,
because scan is added in the layout. The macros now stay disabled from scan
mode until the core reset that must follow it, and the MBIST controller is
held in reset over the same span (commit e4336a0).

That change let synthesis share the logic around the reset synchronizers'
bypass select, and a crossing pre-check then found ``rst_n`` reaching 1,606
core registers in functional mode, since case analysis on ``test_mode`` no
longer cut the path. The bypass is now an instantiated mux cell (commit
730b24f), and the scan session flag is held at 0 by case analysis in the
functional and MBIST modes (commit e809364). The crossing and structure
checks then passed again on the rebuilt layout.

The crossing entry for the scan output named the one ring node flop that
ended chain 7 in the first layout; it now names the ring node. The two
capacitance misses came from the routed repair's 15% margin against the
1.12 scale of sign-off's slow extraction; the margin is now 25%.

============================== =============== ===============
Figure                         Second run      Rebuilt layout
============================== =============== ===============
Pins over 300 fF (slow)        2               see next run
Unlisted crossings             1               0
Mutants caught, all / control  90% / 95%       see next run
============================== =============== ===============
