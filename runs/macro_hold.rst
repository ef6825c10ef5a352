Hogfish-SHP: R7's macro hold on the netlist
===========================================

R7 keeps the macros disabled from scan mode until the next core reset, so
that a request left in the macro pin registers by the last scan pattern is
never taken. ``tap_mbist`` checked this by reading back 4 of the 512 profiles
and 8 of the 64 periods after 300 cycles of random shifts. Its four-state run
on the routed netlist of release 2.0 passed with the macro hold taken out of
that netlist, and so did the RTL with the hold taken out.

Cause
-----

Three things kept the check from seeing the hold. The RTL has no chains, so
no RTL run leaves pattern bits in a pin register. On the netlist, 300 shifts
fill the first 300 elements of chains that hold up to 832 (739 in
``hogfish``). The bench then ran 20 capture cycles and loaded ``BYPASS``
with ``rst_n`` high, so the core ran from the shifted state for about 80
cycles with ``test_mode`` set. When ``test_mode`` fell the pin registers held
what the core had computed, not pattern bits. With every profile and period
read back but the same exit, the netlist with the hold taken out passed the
read-back, and a watch on the pins of P and D showed only reads between the
fall of ``test_mode`` and the fall of ``scan_en``::

    u_mem_p.g_512x64.u_macro  572163.7 MEN 1 WEN 0 REN 1 ADDR 1ff
    u_mem_d.g_64x64.u_macro   572172.1 MEN 1 WEN 0 REN 1 ADDR 0X8

Fix
---

Before scan mode the bench now writes every profile from queue 4 and every
period from group 2 with random values, one ``RATE`` write before each
``SHAPE`` write. After the first 300 shifts and the capture cycles it shifts
again for 1,000 cycles, which refills every chain, loads ``BYPASS`` while the
shift goes on, and lowers ``scan_en`` 8 cycles after ``test_mode`` falls.
After the core reset and the sweep it reads back all 512 profiles
(``RATE`` and ``SHAPE``) and every period, and compares each with the model.
The change is in the ECO's test patch, so both blocks carry it.

The netlist without the macro hold is made by ``scripts/macro_hold_undo.py``
from the routed netlist. It finds the scan hold at the output of the fixed
buffer ``u_tap.u_scan_core.u_buffer`` and sorts its loads by what their
outputs reach. A load that reaches a reset synchronizer is the core hold or
the MBIST reset and is kept. Every other load is tied to 0, which leaves the
macro hold equal to ``test_mode``. Synthesis shares the OR of the macro hold
with the next state of the scan session register, so that register gets an
OR of its own first.

=========  ===========  ========================================  ==================
Block      Gate         Role                                      Edit
=========  ===========  ========================================  ==================
hogfish64  ``_35715_``  macro hold and scan session next state    tied off, copied
hogfish64  ``_55109_``  D's read-data load                        tied off
hogfish64  ``_70824_``  core hold                                 kept
hogfish64  ``_70835_``  MBIST reset hold                          kept
hogfish    ``_29514_``  macro hold and scan session next state    tied off, copied
hogfish    ``_58428_``  core hold                                 kept
hogfish    ``_58440_``  MBIST reset hold                          kept
=========  ===========  ========================================  ==================

Results
-------

Four-state runs of ``tap_mbist`` on the released netlists (hogfish64 sha256
e28f410679c1, hogfish 4f28f6ec13c9), and RTL runs of the derivative:

==================================  =========================  =========================
Run                                 Bench of release 2.0       Bench now
==================================  =========================  =========================
hogfish64 netlist                   pass                       pass, 0 mismatches
hogfish64 netlist, hold taken out   pass                       fail, 4 periods
hogfish netlist                     \-                         pass, 0 mismatches
hogfish netlist, hold taken out     \-                         fail, 4 profiles
hogfish64 RTL, hold taken out       \-                         pass, four-state and
                                                               random starts 1 and 2
==================================  =========================  =========================

The first mismatches on the derivative::

    ERROR 1358907.1 ns, cycle 163056: PERIOD(24) read 00002918, expected 00003c59
    [166425] 512 profiles and 64 periods read back after scan mode in 94020 cycles, 4 errors

``make test-macro-hold`` runs both netlists of a block and passes only when
the read-back fails on the copy. Run with the bench of release 2.0 it
failed: "tap_mbist passed on the netlist without the macro hold". Fault
``macro_hold`` of both blocks plants the RTL change and makes the same copy
of the routed netlist, and ``make tap-mbist-netlist`` must fail on it.

The fill and the read-back add about 156,000 cycles to ``tap_mbist``, so its
watchdog is 200,000 cycles longer. A read takes about 86 cycles, 18 of the
ring's. Run times of the whole ``tap_mbist``, on one thread in RTL and two on
the netlist, with other runs beside them:

==============================================  ===========  ===========
Run                                             Before       Now
==============================================  ===========  ===========
hogfish64 RTL, four-state                       \-           3.3 s
hogfish64 RTL, random starts 1 to 3             9.5 s        19.0 s
hogfish RTL, random starts 1 to 3               \-           16.2 to 16.8 s
hogfish64 netlist, four-state                   9.2 s        13.5 to 16.5 s
hogfish64 netlist, random start 1               313 s        396 s
sign-off bench in the compiled simulator        2.9 s        4.0 s
==============================================  ===========  ===========

The netlist without the hold also failed from random start 1, with 4
mismatches in 438 s. ``signoff run signoff/hogfish64.toml --only faults``
passed 24 of 24 in 850 s, ``macro_hold`` among them ("the command exited with
2 and printed 'read back after scan mode in'"), and ``mbist_hold`` and
``tdo_falling`` still fail ``tap_mbist``. ``signoff run signoff/hogfish.toml
--only faults`` passed 14 of 14 in 330 s, ``macro_hold`` among them. The
sign-off bench of hogfish64 passed 17 of 17 items.

Open points
-----------

- The edited netlist was not proved equal to a netlist of the patched RTL.
  The edit follows the structure, and the kept gates were named by what
  they reach.
- Which words the stray writes hit depends on the shifted bits. Each netlist
  was run from one four-state start, and the derivative's mismatches were
  all in D, none in P.
- The sign-off's gate-level runs were not tried on the edited netlist.
