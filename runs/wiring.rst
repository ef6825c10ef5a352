Wiring of the filled database
=============================

The sign-off run of release 1.2 reported one net routed again by the fill,
and named none (*runs/release_1_2*). Its frozen check holds cells, pins and
via layers to the 1.1 routed DEF, but counts the fill with the wires on the
metal layers, so nothing showed that the fill left every wire where it was.
The fill stage now compares the wiring of the two databases itself
(*Hogfish-SHP Density Fill*, Wiring kept as it was).

Release pair
------------

``make fill THREADS=2`` on the 1.1 routed database rebuilt the filled
database and DEF byte for byte as the release run had them (the DEF's
SHA-256 begins 15d533a3, as in the sign-off report's inputs), and its new
step printed::

    Wiring dump: 47349 signal nets, 2 special nets, 901058 shapes, 0 fill shapes left out
    Wiring dump: 47349 signal nets, 2 special nets, 901058 shapes, 633512 fill shapes left out
    Wiring: fill objects 0 before, 633512 after, not compared
    Wiring: PASS (47349 signal nets, 2 special nets, 901058 shapes identical)

==================================  =========  =========
Item                                Routed     Filled
==================================  =========  =========
Signal nets, every one ROUTED       47,349     47,349
Supply nets (VDD, VSS)              2          2
Signal wire segments                414,856    414,856
Vias of signal wires                368,386    368,386
Patches of signal wires             65,777     65,777
Boxes of supply wires               7,353      7,353
Vias of supply wires                44,686     44,686
Fill objects (not compared)         0          633,512
==================================  =========  =========

No net, segment, via, patch or supply box differs, so the comparison finds no
net routed again. The frozen check's own files of that sign-off run do not
name one either. Its report gives ``nets_rerouted`` as 1, each of its 15 items
as 0 changes and no note, and its logs and summaries in the frozen folder
list cells, pins, layers, vias and the outline but no net. The figure is
therefore left unexplained by both.

Failing cases
-------------

``make test-wiring`` writes the filled database back unchanged, which must
pass, and then with one shape moved by 10 nm, which must fail and name the
net. The segment is moved through the wire encoder, the stripe through the
box API. In 12 s it printed::

    Wiring cases: unchanged passed as expected (PASS (47349 signal nets, 2 special nets, 901058 shapes identical))
    Wiring cases: moved segment 1020520 1196580 to 1021440 1196580 of net _00001_ by 0 10
    Wiring cases: moved Metal5 box 125215 1028845 798415 1030645 of net VDD to 125215 1028855 798415 1030655
    Wiring cases: cut_short refused as expected (is incomplete, it lacks its units or fill count))
    Wiring cases: 4 passed, 0 failed

The comparisons of the two moved cases ended::

    Wiring: net _00001_: 1 shape removed, 1 added; first removed: segment Metal1 1020520 1196580 - 1021440 1196580 - 160 - ROUTED; first added: segment Metal1 1020520 1196590 - 1021440 1196590 - 160 - ROUTED
    Wiring: FAIL (1 net differing, first _00001_)
    Wiring: net VDD: 1 shape removed, 1 added; first removed: sbox Metal5 125215 1028845 798415 1030645 STRIPE ROUTED -; first added: sbox Metal5 125215 1028855 798415 1030655 STRIPE ROUTED -
    Wiring: FAIL (1 net differing, first VDD)

With the comparison pointed at the unmoved dump in both moved cases, the test
printed ``segment passed, but must fail`` and ``box passed, but must fail``
and ended with 2 passed, 2 failed and exit status 1. A run of ``make fill``
with the same VDD stripe moved in the fill session before the database was
written stopped at the comparison with the VDD lines above and ``Error 1``,
and left no marker of a finished stage. The fill session was restored and the
stage run again to the pass above.

==============================  =====================  =========================
Run                             Before                 After
==============================  =====================  =========================
``make fill``, 2 threads        no wiring check        5 min 56 s, of it 1.1 s
                                                       and 1.0 s for the dumps
                                                       and 2.1 s to compare
Supply stripe moved in the fill passes unseen          stage stops, VDD named
Release pair                    1 net counted, none    0 nets differ, 901,058
                                named                  shapes identical
==============================  =====================  =========================

Not checked
-----------

The comparison reads wires only. The Activ fill, which lives in the GDS
alone, the GDS itself and the nets' connections to pins are outside it. The
wires of both databases hold only paths, points, technology vias, patches
and rules (457 paths on a nondefault rule), with no junction, extension,
block via, terminal or virtual path, so the dump's handling of those was not
exercised on real data.
