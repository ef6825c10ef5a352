Third whole sign-off
====================

The third whole run took the layout rebuilt from commit e809364 (macros held
after scan, kit mux at the reset bypass, 25% routed repair margin) and the
bench of commit c8b45a9, with ``--record``. It ended in SIGNOFF PASS.

::

    PASS  electrical   37 of 37 items passed, 196 s
    PASS  slack        84 of 84 items passed, 199 s
    PASS  gatesim      24 of 24 items passed, 425 s
    PASS  mutants      2 of 2 items passed, 535 s
    PASS  lvs          15 of 15 items passed, 769 s
    PASS  drc          3 of 3 items passed, 1787 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hogfish: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after
----------------

=============================== ============== ==============
Figure                          Second run     Third run
=============================== ============== ==============
Gate-level runs passed          23 of 24       24 of 24
Pins over 300 fF (slow)         2              0
Unlisted crossings              1              0
Setup slack, worst              not reached    +0.783 ns
Hold slack, worst               not reached    +0.084 ns
Mutants caught, all / control   90% / 95%      86.7% / 95%
Synthesized cells               31,883         32,057
=============================== ============== ==============

The draw of mutants follows the text of each expression, so the kit mux in the
reset synchronizer added mutant 22, the TAP reset synchronizer's output stuck
released, which survives and wants a test of ``trst_n`` alone.

Not checked
-----------

Density rules were not run. The macros are black boxes to DRC and LVS.
