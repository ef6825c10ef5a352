First whole sign-off
====================

The first whole run of the sign-off command took the routed layout of the RTL
at commit b5cb739 (44 groups), built by ``make final``, and the testbench as it
was being brought to the revised grant rule. It ended in SIGNOFF FAIL with 28
checks passed and two failed: ``mutants`` and ``record``.

::

    PASS  slack        84 of 84 items passed, 426 s
    PASS  drc          3 of 3 items passed, 1793 s
    PASS  lvs          15 of 15 items passed, 732 s
    PASS  gatesim      24 of 24 items passed, 736 s
    FAIL  mutants      1 of 2 items passed, 1064 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hogfish: run once with --record, and commit it
    SIGNOFF FAIL hogfish (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults

Figures
-------

==================================== ==============================
Figure                               Value
==================================== ==============================
Setup slack, worst mode and corner   +0.772 ns (shift and capture, slow)
Setup slack, functional, slow        +0.891 ns
Hold slack, worst                    +0.079 ns (shift, fast)
Clock skew / latency                 0.146 ns / 2.108 ns (slow)
Static IR drop                       0.40% (4.8 mV), limit 1.6%
Power in the workload                60.5 mW (15.6 mW in macros)
Die / core                           1,880.16 x 1,632.96 um / 1,860.0 x 1,462.86 um
Utilisation                          63.4%
Router violations, DRC markers       0, 0
Lines / branches covered             99.7% / 99.6%
==================================== ==============================

Causes and fixes
----------------

The mutant draw ran against a bench that was still being revised and caught
25 of 30. The revised bench catches 27 of 30 and 18 of 20 in its own run, and
the survivors are listed in the README. The record check needs a run with
``--record``, which the next whole run makes.

The bench found in the same hour that asserting ``rst_n`` during MBIST, while
MBIST_RUN was still the current instruction, started a new run when the reset
ended. The MBIST start level now clears on a core reset (commit 9a3eb65), so
the layout was rebuilt from synthesis.

Not checked
-----------

Density rules were not run (``[decks] density`` is off). The SRAMs are black
boxes to LVS and DRC, as the kit's macros are.
