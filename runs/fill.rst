Fill stage
==========

The fill stage (``make fill``) was brought up on the routed layout of release
1.1, which failed twelve density rules (*runs/density_1_1*). Each layer's
share is from the stage's own report, the rules' verdict from the sign-off's
``drc`` check with ``decks.density = true``.

First plan: a grid of the kit's shapes
--------------------------------------

The first plan placed the kit's fill shapes (Activ 3.4 um squares, metal
5 x 2 um bars, top metal 5 x 10 um) on a grid from the die's origin, shifted
by half a step three times to take what was left. Activ reached only 34.5%,
below its 35% floor, and Metal1 33.5%. Two faults of the script showed in its
figures. KLayout's ``Region.insert`` of a recursive shape iterator gave the
layer's shapes a share of 33.7% of the die where the region built from the
same iterator gave 27.4%, so the layer's own shapes were taken from a region
built by the constructor. A second pass at the rules' distance of 0.42 um
sized the keep-out by the distance less half the fill spacing, a negative
figure that shrank thin wires out of the keep-out altogether. Neither plan
reached a GDS.

Bars in bands
-------------

The stage now lays bars in bands along each layer's routing direction, as
*Hogfish-SHP Density Fill* describes, with a keep-out that only grows. The
first band fill left overlapping blocked runs unmerged and put 44,425 um2 of
Metal2 fill on wires; once the runs were merged, no fill touched a wire of its
layer or lay within 0.42 um of one. With bars 2 um across alone, Metal2
reached 30.6%, because the Via1 pads of the rows leave few gaps 2.84 um wide.
Inside the macros Metal2 covers 39.5% of the area and outside them 7.9%, so
the logic area must carry the fill. Squares of 5 um in open ground, then bars,
then bars 1 um across along and across the routing direction, brought the
layers to:

========= ========= ============ ============
Layer     1.1 (%)   Filled (%)   Windows (%)
========= ========= ============ ============
Activ     32.0      37.9         37.1 to 38.6
Metal1    27.4      45.9         42.8 to 48.6
Metal2    18.6      39.1         31.8 to 43.0
Metal3    23.7      40.8         33.2 to 44.6
Metal4    20.1      46.9         38.3 to 49.4
Metal5    15.3      51.8         40.8 to 56.1
TopMetal1 10.4      43.7         43.1 to 44.8
TopMetal2 10.5      41.3         40.8 to 42.5
========= ========= ============ ============

That fill, still in the GDS alone, passed ``drc`` with the density rules in
1,490 s and ``lvs`` in 524 s. Its frozen check stopped at once::

    ERROR frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself

With the fill in the GDS alone the database stays 1.1's byte for byte, so
there was nothing for the check to hold. The metal fill therefore went into
the database as fill objects, streamed to the GDS from there, and only the
Activ fill, which has no layer in the technology LEF, stays in the GDS alone.

The same fill cost the worst setup path 380 ps at the slow corner when counted
as grounded (*runs/fill_timing*), so the nets of the worst setup path to each
endpoint with less than 1.5 ns of slack now keep fill further off. The shares fell by at most 0.9 points.

Fill in the database
--------------------

With the database fill and the keep-out, sign-off's ``frozen`` (15 of 15
items), ``routing`` (6 of 6, every fill shape traced), ``lvs``, ``antenna``,
``grid``, ``placement`` and ``macros`` passed. ``drc`` failed one rule of the
extra set::

    fail rule/TM1Fil.b: 909 of 'Min. TopMetal1:filler space = 3.00' at (1436.20, 1348.62) in hogfish, ...

The markers lay between bars of one band, 1.2 um to 2.9 um apart. The keep-out
over a Metal5 net's footprint, its wire grown by 0.5 um, is narrower than the
TopMetal1 fill spacing, so it cut a band into two runs whose bars came closer
than 3.1 um. Each bar now keeps the spacing from the last bar of its band
across any keep-out. With that fix, the release run passed ``drc`` with the density
rules and every other check (*runs/release_1_2*).

Not checked
-----------

The stage's report gives each layer's share and its window figures, but the
sign-off's density deck is the judge. The deck reports only windows that
break a rule, so the window margins in *Hogfish-SHP Density Fill* come from
the stage's report.
