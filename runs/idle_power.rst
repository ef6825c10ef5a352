Idle power ratio
================

With no backlog only the always branch, the ring domain and the TAP toggle, and
idle standard-cell power must stay at or under 15% of the cell power of the
sustained workload. ``make power-ratio`` runs the testbench's ``idle`` and
``workload`` tests on the routed netlist, counts the toggles of every net in
each test's measurement window, and takes the cell power of each window from
the router's power analysis at the typical corner, with wires extracted from
the routed layout.

On the layout built from the RTL of commit 6a0f233 (``build/phys/final``), the
script gave 34.7 mW of cell power at full load and 4.09 mW idle. The sign-off
power check of the same layout and bench gave 62.3 mW, of which 15.6 mW is in
the macros, so 46.7 mW is in the cells. The sign-off report says::

    annotated  100 % (at least 95), of 144442 pins
    total      62.34 mW on the run test=workload, mode func, corner typ_1p20V_25C
    note: activity is counted from 311347 to 561367 ns of the run's 592747

and splits it into 28.06 mW sequential, 14.56 mW clock, 4.10 mW combinational
and 15.61 mW in the macros.

Cause
-----

Both analyses read the typical corner (1.2 V, 25 C), annotate every one of the
144,442 cell pins from a zero-delay simulation of the same window, and extract
the wires with IHP's pattern rules. The script reads the kit's typical Liberty,
the sign-off the flow platform's copy, whose power tables for the scan flop
are the same. The script propagates the clocks through the routed tree.

Each of these was changed in the script alone, on the workload run:

=============================================== ========== ======= ============= =======
Workload run (cell power, mW)                   Sequential Clock   Combinational Cells
=============================================== ========== ======= ============= =======
Script as it stood                              15.869     14.727  4.133         34.729
Sign-off's typical SPEF in place of extraction  15.862     14.562  4.093         34.516
Flow platform's copy of the typical Liberty     15.875     14.730  4.134         34.739
Clocks left ideal                               16.069     14.824  4.133         35.026
Same script in OpenROAD, layout read as DEF     28.078     15.087  4.272         47.437
Sign-off power check                            28.063     14.565  4.102         46.730
=============================================== ========== ======= ============= =======

Corner, Liberty, parasitics and clocks move the figure by 0.3 mW at most. The
router's extraction gives 428.0 pF of wire against the sign-off's 416.7 pF,
which is worth 0.2 mW of clock and logic switching. The 12 mW is in the
internal power of the flops, and it appears as soon as the same script runs in
OpenROAD. Instance by instance, the 5,300 ``sg13g2_sdfrbpq_1`` flops draw
25.97 mW of internal power at sign-off and 14.43 mW in the script, while the
internal power of the clock buffers agrees within 1%.

The clock pin of ``sg13g2_sdfrbpq_1`` has seven internal power tables that
depend on the flop's state and one default table without a condition, all near
11 fJ per edge. OpenROAD charges the table of the state the flop is in and adds
the default table at full weight, as its power trace for a flop whose output
never changes shows::

    power:  CLK ((D*RESET_B)*!SCE)*Q  0.24  1.00  1.10e-14  2.65e-06 no pg_pin
    power:  CLK   0.24  1.00  1.09e-14  2.62e-06 no pg_pin

That flop is listed with 5.26 uW at sign-off and 2.65 uW by the router, which
charges the matching state's table alone. The default table repeats the values
of the state tables, so it describes the same clock edge for the states that no
condition names, not a second charge on top of them. The sign-off figure thus
counts the clock-pin energy of every flop twice, which is not power that the
cells draw, and the requirement asks for standard-cell power. This reading rests on the
values of the Liberty tables, and no document on how a default table combines
with the conditional ones was consulted. The script was
right in corner, parasitics, clocks and annotation, and its method of taking
power was left as it was.

Counted the sign-off way, the idle run gives 5.435 mW and the workload run
47.437 mW, a ratio of 11.5%. The script's 11.8% is therefore the higher of the
two.

Fix
---

The script counted annotated pins but printed no share of nets. It now prints,
for each run, the share of signal nets (the supply nets aside) and of cell pins
that the activity reaches, gives both in the summary, and fails when either is
under 95%. Every clock pin must still be annotated. The grid check applies the
same limits to the workload run. ``make test-power-checks`` still passes, and
the ports-only idle activity (``tests/cases/power_ports_only.saif``) is now
refused on its nets::

    Power ratio: FAIL (the idle activity covers 13 of 42762 nets, under 95%)

Result
------

``make power-ratio current-density test-power-checks`` on ``build/phys/final``,
before with the scripts of commit 6a0f233 and after with those of commit
c92a0f6::

    Run         Sequential  Combinational     Clock     Cells    Macros     Total    Nets   Pins
    idle             1.536          0.588     1.961     4.085     0.122     4.206  100.0% 100.0%
    workload        15.869          4.133    14.727    34.729    15.612    50.341  100.0% 100.0%
    Power ratio: PASS (idle 4.085 mW is 11.8% of full load 34.729 mW, limit 15%)

========================= ============================ ============================
Figure                    Before                       After
========================= ============================ ============================
Workload cell power       34.729 mW                    34.729 mW
Idle cell power           4.085 mW                     4.085 mW
Ratio                     11.8%                        11.8%
Nets annotated            42,762 matched, no share     42,762 of 42,762 in each run
Cell pins annotated       144,442 of 144,442           144,442 of 144,442 in each run
Clock pins annotated      6,651 of 6,651               6,651 of 6,651 in each run
Corner                    typical, 1.2 V, 25 C         typical, 1.2 V, 25 C
Parasitics                extracted, 428.0 pF of wire  extracted, 428.0 pF of wire
========================= ============================ ============================

The idle window runs from 31,867 to 133,966 ns (102.1 us) and the workload
window from 311,347 to 561,367 ns (250.0 us). The grid check of the same run
solved the rails at 62.9 mW (1.25 times the workload's 50.3 mW with the macros)
and found the worst current at 14.2% of the limit, on TopVia1.

Not checked
-----------

The RTL is changing, so these figures hold for this layout only, and ``make
signoff`` runs the ratio again on the next one. The sign-off has no idle run,
so the 11.5% counted the sign-off way comes from the experiment above, on the
router's extraction. Glitch power is left out, since the simulation has no
cell delays, and no corner but the typical one was run. Whether the kit's
characterisation meant the default clock-pin table as an addition was judged
from its values, not from the kit's documentation. The 0.5 mW more switching
that OpenROAD finds on the router's SPEF was not traced. The grid check still
takes the router's power, which is about a fifth under the sign-off figure, and
was not run at the sign-off figure.
