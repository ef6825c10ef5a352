Timing views with the density fill
==================================

Release 1.2's first hand-off views took their parasitics from the router's
own extraction of the filled database. That extraction counts a fill object
only beside a wire on its own layer (*Timing with the density fill*, How the
extractor sees fill), so the views counted part of the fill in a way that no
document stated. The views now take the two SPEFs of each corner from the
fill-extract stage, which runs sign-off's extractor on the filled DEF: one
without the fill, as sign-off extracts it, and one with every fill shape as a
grounded wire, an upper bound of the floating fill. This record gives how the
timing model was written from the two, and what the read-back shows.

The figures are from the filled layout of commit f796980 as rebuilt by the
release run of 1.2, with the fill-extract and fill-timing stages of commit
3e79c9a.

0.561 and 0.542 ns
------------------

The integration notes of 1.1 gave 0.561 ns of setup in the func mode at the
slow corner for the read-back of the views, and the read-back of the first
1.2 views gave 0.542 ns. The 1.1 read-back's script was run again on the
router's extraction of the 1.1 database and of the filled one, each scaled
to the corner as the views did, with the 1.2 netlist and written SDC, which
are those of 1.1:

============================= ============== ============== ==============
Func mode, kit library        1.1 database   Filled         Change
============================= ============== ============== ==============
Nominal wire capacitance      560.3 pF       596.4 pF       +36.1 pF
Setup WNS, slow               0.561 ns       0.542 ns       -19.6 ps
Hold WNS, slow                0.254 ns       0.292 ns       +38 ps
Setup WNS, typical            2.813 ns       2.774 ns       -39 ps
Hold WNS, typical             0.153 ns       0.172 ns       +19 ps
Setup WNS, fast               3.232 ns       3.202 ns       -30 ps
Hold WNS, fast                0.086 ns       0.093 ns       +7 ps
============================= ============== ============== ==============

The 1.1 column repeats the 1.1 notes' table to the picosecond, so the whole
difference lies in the extraction. The worst setup path at the slow corner is
``view_group[3]`` to ``commit_tail[4]`` in both. Its launch clock gained
93.6 ps, its data path 23.8 ps and its capture clock with the reconvergence
credit 99.2 ps. The clock nets gained most, for example the ``clk`` port's
net from 121.2 to 148.1 fF and ``clkbuf_2_0_0__00525_`` from 262.6 to
295.4 fF, because clock nets get no keep-out from the fill. Sign-off's
extractor adds 50.3 pF to 546.6 pF with the fill as grounded wires, so the
router's 36.1 pF was a share of the fill between nothing and the upper bound.

Minimum and maximum parasitics in the timing model
--------------------------------------------------

The first candidate read the SPEF with fill as maximum and the other as
minimum parasitics (``read_spef -max`` and ``-min``) in one on-chip-variation
session, and wrote the model there. To see whether ``write_timing_model``
honours the two, each corner's model was written in three sessions of the
func mode: with the fill alone, without it alone, and with both. Worst slacks
of the sessions, in ns:

======= ================= ================= =================
Corner  With fill         Without fill      Both, min and max
        (setup, hold)     (setup, hold)     (setup, hold)
======= ================= ================= =================
slow    0.5657, 0.2967    0.6509, 0.2407    0.4763, 0.1738
typ     2.7553, 0.1699    2.8089, 0.1458    2.6754, 0.0850
fast    3.1904, 0.0846    3.2324, 0.0819    3.1544, 0.0224
======= ================= ================= =================

The 545 tables of each model were compared at the index points of all three,
interpolated as the timer does. The model with both loaded had every setup
and hold constraint at or above those of both single models, by 0.4 to
211 ps, its early clock-to-output delays within 1 ps of the model without
fill, and its late ones within 0.5 ps of the model with fill but at the slow
corner, where the late clock tree and the clock-to-output delays of
``scan_out[2]`` and ``scan_out[3]`` came out 2.5 ps shorter. There the timer's late clock
slews under mixed parasitics were slightly faster than under the fill alone,
for example 0.1683 against 0.1739 ns at ``clkbuf_3_0_0__00525_/Y``.
``write_timing_model`` thus honours minimum and maximum parasitics.

It was not taken, for what the reading does to the chip. The read-back of the
views with both loaded, on sign-off's library, constraints and timer, gave
0.6479 ns of setup at the slow corner against 0.7075 ns with the fill alone,
and 0.0339 ns of hold at the fast corner against 0.0980 ns at the worse of
the two bounds. The late clock branches take the fill and the early ones do
not, so a chip would carry 64 ps of hold margin for a spread that neither
bound has. The same read-back still put two outputs above the worse bound at
the fast corner::

    Views check: fill hold func (fast): scan_out[5] holds 0.3959 ns in the views, 10.43 ps above the worse bound 0.3855 ns
    Views check: fill hold func (fast): scan_out[6] holds 0.3400 ns in the views, 8.12 ps above the worse bound 0.3318 ns

Their output delays count from a reference pin. Both outputs read exactly
their slack without fill, so the hold check took that pin's arrival from the
SPEF without fill as well as the data's. With the fill the pin's clock comes
later by more than the data gains, and the bound with fill is the worse one
at those ports.

The views therefore hand over both SPEFs, and the chip times each corner with
each of them as two RC corners and takes the worse slack at every endpoint.
Each corner's model is written in one session with the two as two scenes of
that corner, once for each, and ``scripts/merge_models.py`` takes in every
table the worse of the two: the larger constraint and minimum period, the
smaller early and the larger late delay and slew. Against the model with
fill at the slow corner, the merge lowered early clock-to-output delays by up
to 419 ps (``scan_out[3]``), raised hold constraints by up to 268 ps
(``scan_in[6]``) and setup constraints by up to 157 ps
(``notify_length[0]``), which a model of one bound alone would have left
out. In the two-scene session at the slow corner the minimum period of each
clock came out the worse of both scenes in both models, and every other table
as in a session of its own.

Read-back
---------

``make check-views`` times every mode at every corner three ways. The views
as the chip reads them, with the written SDC, both SPEFs and the kit's
library in the router. The same with the platform's library. The views'
netlist and SPEFs with sign-off's library, constraints and timer, compared
endpoint by endpoint with ``make fill-timing``. That last comparison runs in
sign-off's timer because the router's timer, on the same netlist, written
SDC, SPEF without fill and platform library, gave the same worst slacks
(0.7559 against 0.7564 ns setup, 0.2636 ns hold at the slow corner) but
endpoint slacks up to 0.23 ns apart. At ``stage2_valid[3]`` it takes a path
from ``stage1_due[13][14]`` whose clock-to-output it finds 0.519 ns, where
sign-off's timer finds its worst path from ``stage1_due[14][13]``.

The func mode, worst slacks in ns, as the chip reads the views:

======= =============== =============== =============== ===============
Corner  1.1 views       1.2 first views Min and max     Worse of two
        (setup, hold)   (setup, hold)   (setup, hold)   (setup, hold)
======= =============== =============== =============== ===============
slow    0.561, 0.254    0.542, 0.292    0.476, 0.195    0.566, 0.241
typ     2.813, 0.153    2.774, 0.172    2.674, 0.089    2.764, 0.146
fast    3.232, 0.086    3.202, 0.093    3.152, 0.019    3.193, 0.082
======= =============== =============== =============== ===============

Every mode and corner is in the integration notes' table. On sign-off's
library, constraints and timer, the views came out at the worse bound at
every endpoint, 0.00 ps above it at the most::

    Views check: fill hold func (fast): PASS (15607 hold endpoints as sign-off times them, none above the worse bound by more than 0.1 ps, the most +0.00 ps at u_test_control.u_sync_tck.meta[9]$_DFF_PN0_/RESET_B; hold WNS 0.0980 ns against 0.0980 ns, setup WNS 3.2427 ns against 3.2427 ns)

With the platform's library in the router, the views came within 1.0 ps of
``make fill-timing`` in every mode and corner. The kit's library took 18 to
142 ps of setup and 4 to 23 ps of hold from them, 142 ps of setup in the func
mode at the slow corner. The new views read 24 ps more setup at the slow
corner than the first 1.2 views because the router's extraction found 2.6%
more capacitance than sign-off's already without fill (560.3 against
546.6 pF).

Failing inputs
--------------

``make test-check-views`` rejected each of these, besides the seven cases of
the abstract, GDS and SDC that it rejected before:

================================================ ==============================================================
Input                                            Result
================================================ ==============================================================
Slow SPEF with fill, without its first net       ``sdc func (slow): 1 unannotated drivers, the first clk``
Slow SPEF without fill, without the same net     ``corners: nets in one of the slow SPEFs alone: 1, such as clk``
The fast SPEF with fill handed over in place of  ``fill hold func (fast): FAIL (13164 mismatches)``, the first
the one without                                  ``address_q[2]`` of ``u_mem_c1``, 177.95 ps above the worse bound
A fill timing folder without ``summary.json``    ``no .../summary.json: run make fill-timing first``
The integration notes checked without the        ``FAIL (doc/integration.rst differs from the views in
timing figures                                   signoff-timing (not written: give its inputs))``
================================================ ==============================================================

The report of the timer counts the annotation of the first scene alone, which
is why the SPEF without fill is held to the same nets and connections as the
one with fill. The minimum and maximum reading above was the fill hold
check's first failure on real views (two outputs at the fast corner).

Not checked
-----------

* The floating fill itself. Its effect lies between the two SPEFs.
* The model against a chip that times it with another timer.
* ``make fill-timing`` itself failed on this layout, on its own limit for the
  setup loss of endpoints under 1.5 ns at the slow corner (385 endpoints lose
  more than 0.1 ns, up to 0.593 ns). Its summary was written all the same, and
  its figures are those compared here.

Run times on this machine, at most four threads: ``make fill-extract`` 1 min
13 s, ``make fill-timing`` 1 min 57 s, ``make views`` 1 min 18 s, ``make
check-views`` 2 min 16 s, ``make test-check-views`` 1 min 36 s.
