Hogfish-SHP 64: repair to a tighter transition for the fill
===========================================================

With the spare cells in, the largest setup loss to the fill counted as
grounded moved to the configuration read data, 0.363 ns at
``u_config.cfg_rdata[1]`` (*Hogfish-SHP 64: spare cells*). The path was timed
again on that layout with and without the fill. Its loss sits on four nets,
each a single-strength gate driving a long wire with a slow edge::

    net driver                 load      slew      delay, no fill -> fill
    _54832_/Y  a22oi_1         0.077 pF  0.746 ns  0.746 -> 0.797 ns
    _54833_/Y  inv_1           0.125 pF  0.851 ns  1.008 -> 1.087 ns
    remap19754/Y  nand2_1      0.174 pF  1.612 ns  1.334 -> 1.444 ns
    target_shape/Q  sdfrbpq_2  0.101 pF  0.341 ns  0.635 -> 0.650 ns

The fill adds 6 to 8% to each wire's capacitance, and the weak drivers turn
that into 0.36 ns. Repair left these nets alone because the library allows
2.5 ns of transition and the path had 1.3 ns of slack, which is also why the
same nets lost 0.416 ns without the spares, from 2.0 ns of slack, outside the
window that the limit counts. Counted on that layout at the slow corner,
56 pins were slower than 1.5 ns, 1,238 slower than 1.0 ns and 3,041 slower
than 0.8 ns.

Fix
---

The flow now sets the transition limit of the derivative's design to
``REPAIR_SLEW_NS`` (``hogfish64/block.mk``) each time it reads the
constraints, so every repair from placement on buffers or sizes those nets.
The sign-off constraints keep the library's limit. ``hogfish`` sets no value
and its flow does what it did.

Runs
----

Both trials rebuilt the derivative from the floorplan with the spare cells,
at 4 threads, then ran the fill, its extraction and ``make fill-timing``
against ``signoff run signoff/hogfish64.toml --only slack`` of the same
layout.

==============================  =============  =============  =============
Figure                          library limit  1.0 ns         0.8 ns
==============================  =============  =============  =============
Instances, fill cells aside     54,405         \-             56,638
Buffers                         6,756          \-             8,158
Routed setup, slow (ns)         +1.238         +1.205         +1.148
Sign-off setup (ns)             +1.263         +1.305         +1.292
Sign-off hold (ns)              +0.105         +0.093         +0.099
Fill stage's largest path loss  0.363 ns       0.121 ns       0.165 ns
Fill timing, largest loss       0.363 ns       not run        0.165 ns
Endpoints over 0.1 ns           44             not run        25
Metal3 lowest window            28.3%          \-             29.0%
==============================  =============  =============  =============

The 1.0 ns trial stopped at the fill extraction, which found net
``_30023_`` (``_65204_/Y`` to five inverter and NOR inputs) only partly
annotated, and the sign-off's parasitics check failed on the same net at the
typical and fast corners while its routing check passed. The extracted
network of that net falls into two parts at a point where two Metal2 jogs and
a Via1 meet. The cause was not found, and that layout was not used.

The 0.8 ns trial extracted cleanly and is the one kept. Its worst loss is now
on the wheel's due-time writes from the ring commit::

    Fill timing: func slow: 253 setup endpoints under 1.5 ns, 25 lose more than 0.1 ns,
      the most 0.1645 ns from u_ring_ops.commit_kind[0] to u_wheel.due[31][0];
      launch +0.068, capture -0.044, data +0.140

The limit of 0.1 ns is still missed, so ``make fill-timing`` stays pending
with this figure. Worst setup with the fill is +1.200 ns and hold at the
worse bound +0.099 ns.
