Density rules on the 1.1 layout
===============================

The kit's density rules had never been run on the block. The sign-off's
``drc`` check runs them with ``decks.density = true``, so release 1.1's
configuration was copied with that one setting added and run on the 1.1 GDS
(commit 797bbcd, the layout of f263d37):

::

    signoff run signoff/density_probe.toml --only drc -j 8 --out build/density_1_1/out

The copy was not committed. The check failed in 1,296 s, 3 of 15 items passing. The main and extra rules
found nothing. The density deck took the die as its area (3,070,226 um2) and
failed twelve rules:

::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 16 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    ...
    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The deck's log gives the share of each layer over the die, and its markers the
worst window:

========= ========= ============= ============ ============================
Layer     Die (%)   Die rule (%)  Worst window Window rule (25% floor)
========= ========= ============= ============ ============================
Activ     32.01     35 to 55                   passes
GatPoly   20.33     15 or more
Metal1    27.41     35 to 60                   passes
Metal2    18.64     35 to 60      15.15        16 of 16 windows fail M2Fil.h
Metal3    23.69     35 to 60      21.54        9 windows fail M3Fil.h
Metal4    20.13     35 to 60      15.89        14 windows fail M4Fil.h
Metal5    15.26     35 to 60      12.33        16 windows fail M5Fil.h
TopMetal1 10.44     25 to 70
TopMetal2 10.53     25 to 70
========= ========= ============= ============ ============================

Every die rule with a floor failed but GatPoly's, and every window rule of
Metal2 to Metal5. No ceiling was broken, and Slt.i found no plate wide enough
to need slits. Inside the macros the layers are far denser than outside them
(Metal2 39.5% against 7.9%, Metal4 46.4% against 6.6%), so the logic area,
two thirds of the die, must carry the fill. The fill plan is in
*Hogfish-SHP Density Fill*.
