First synthesis
===============

The first synthesis of the full RTL sets the instance count from which
``GROUPS`` is chosen and the outline from which the floorplan is derived.
Registers are kept as written and scan cells are left to the floorplan step, so
the count below is the netlist that the floorplan sizes the core from.

Results
-------

Synthesis at the slow corner against the functional constraints (8.333 ns).
The first RTL ranked the groups by lateness; the second compares due times and
carries the winner's due time through the tournament.

=================================== ======= =========== ===================== ==========
RTL                                 GROUPS  Instances   Without buffers, ties Flip-flops
=================================== ======= =========== ===================== ==========
Lateness compare                    32      27,712      26,487                5,206
Lateness compare                    46      32,227      30,696                5,598
Lateness compare                    48      32,748      31,231                5,654
Lateness compare                    64      37,700      35,735                6,102
Due compare, winner due carried     32      26,091      25,049                5,245
Due compare, winner due carried     40      28,141      26,845                5,469
Due compare, winner due carried     48      30,058      28,615                5,693
Due compare, winner due carried     56      31,962      30,742                5,917
Due compare, winner due carried     64      36,552      34,624                6,140
=================================== ======= =========== ===================== ==========

On the second RTL each group adds about 248 instances from 32 to 56 groups
(28 of them flip-flops), and 56 groups comes nearest 32,000 instances. The
counts include the ten macros, 3 clock gates and the tie cells. At 64 groups
synthesis estimated that the layout meets the clock on the first RTL with
0.02 ns to spare (its log lines are kept with the tools).

Choice of 44 groups
-------------------

The RTL that shortened the winner and descriptor paths (duplicated time and
winner registers, banked due-time adders) costs more per group, so the count
was taken again on it:

======= =========== ===================== ==========
GROUPS  Instances   Without buffers, ties Flip-flops
======= =========== ===================== ==========
44      31,893      30,281                5,643
46      32,545      30,886                5,699
48      33,227      31,567                5,755
52      33,543      31,678                5,883
64      36,720
======= =========== ===================== ==========

``GROUPS`` is therefore 44, the value nearest 32,000 instances, and it is the
top's default (``hogfish_pkg::GROUPS_DEFAULT``). The decision rate does not
depend on it.

Outline
-------

At ``GROUPS`` = 64 the cells take 592,656 um2 and the macros 1,040,813 um2, so
the core at 52% is 3.14 mm2. The core is held at the 1,860 um the south macro row
needs, which gives 1,860.0 x 1,689.7 um (447 rows), aspect 1.10, and 659 um of
height for the two logic bands. On the second RTL the cells take 581,218 um2 and
the core comes to 1,860.0 x 1,678.3 um (444 rows).

Not checked
-----------

The counts below 64 groups come from synthesis alone; only 64 groups was
placed.
