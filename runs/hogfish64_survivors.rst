Hogfish-SHP 64: tests for the surviving mutants
===============================================

The derivative's last whole sign-off caught 24 of the 30 mutants drawn over
all modules, against a bar of 26, and 17 of the 20 in control logic, which
passes. The draw keeps its default seed, and neither the design nor the draw
was changed. Six mutants survived::

    6  hogfish_mbist.sv:98: u_core.u_mbist.element is never reset
    8  hogfish_ring_cross.sv:137: u_core.u_ring_cross.acknowledge is never reset
    9  hogfish_mbist_collar.sv:86: u_core.u_engine.u_mem_mv.u_collar.port_mismatch[0] stuck at 0
    13 hogfish_test_control.sv:60: u_core.u_test_control.done_last stuck at 1
    19 hogfish_sram_1p.sv:130: u_core.u_engine.u_mem_d.a_load stuck at 1 as the condition of 'a_q <= a_dout;'
    29 hogfish_sram_2p.sv:126: u_core.u_engine.u_mem_mv.u_collar.address_q[4] inverted at pin A_BIST_ADDR of the mv macro

Each survivor now has an answer. One of them, 13, is caught by the sign-off
bench. Two, 9 and 29, are caught by the probe runs. The other three stay
survivors, for the reasons given below. All test changes are in
``hogfish64/tests.patch``, so the 1.x bench keeps its inputs.

Tests
-----

========  ==========================================  ================================
Mutant    Test                                        Rule
========  ==========================================  ================================
6         ``tap_mbist``: the core is reset in the     A TAP reset or ``rst_n`` aborts
          fifth March element of a run started        the run, and a new start runs
          through the TAP, and the TAP in the         the whole March (*Hogfish-SHP
          fourth element of another. Each time a      Specification*, MBIST).
          new run must take its whole length and
          read 0x001, and after a core reset and
          the start-up order four packets must be
          decided and checked against the model.
8         None. ``resets`` (S3) accepts every         Which reset offsets repeat a
          outcome of a core reset near a SHAPE        write is left open
          write.                                      (*Hogfish-SHP Interface*,
                                                      Concurrent requests).
9         Probe run of ``tap_mbist``: the fault run   MBIST reports each failing
          that sticks a read bit behind MV port A     macro.
          must read 0xea3.
13        ``tap_mbist``: the two new runs capture     Done shows first at a capture
          the status at the third and at the fourth   at the fourth rising ``tck``
          rising ``tck`` edge after the ``clk`` edge  edge after the ``clk`` edge
          that sets done, which must read 0x000 and   that sets it (*Hogfish-SHP
          0x001.                                      Interface*, Test access port).
19        None. The reservation table leaves no       \-
          cycle in which the mutant changes what a
          reader of D's read register takes.
29        Probe runs: every BIST operation at the     The March order and its
          pins of each of the 18 macro ports must     addresses (*Hogfish-SHP
          follow the stated March order, and          Specification*, MBIST).
          ``tap_mbist`` must run the whole March at
          each port.
========  ==========================================  ================================

The two timed runs start at a phase where the start edge keeps at least 1 ns
from every ``clk`` edge and the expected done edge at least 1 ns from every
``tck`` edge. The bench's clocks keep their periods, so the stated run length
of 20,494 ``clk`` edges and the stated synchronizer depth give the capture
edge exactly, and the bench checks that its start and capture fall where it
predicted them. The specification did not state the run length, the status
latency or the address order of the March, so *Hogfish-SHP Interface*, Test
access port, and *Hogfish-SHP Specification*, MBIST, now do. The edge count
was derived stage by stage from the RTL and measured on a copy of the bench
that watched the controller's done flop: on the sources of commit b5d83e6 in
Verilator, done rose 170,788.662 ns after the first ``clk`` edge that
followed the start, 20,493 periods of 8.334 ns later, at the 20,494th edge.

Survivor 6
----------

The element register is read only in the March phase, and in the bus
register's data bit. Every run passes through idle with the run flag set,
and that step loads element 0 before the first March operation, while the
idle cycle drives no read or write to the collars. After a core reset in the
middle of a run, the stale element therefore inverts only the data bit that
the collars put on the BIST data pins and into their expected-data register.
A simulation of both copies over the twelve sign-off runs, with every macro
pin and output dumped each cycle, found ``BIST_DIN`` of all 18 ports
different in ``tap_mbist`` alone, from the release of the core reset to the
first cycle of the next run, always while the BIST pins were unselected or
their enable low. The collars never compared the stale expected data, and no
status, TAP register or output differed. The specification fixes no data pin
of an unselected or disabled port, so no test from the pins or at the macro
pins can hold it. The equivalence checker found the same kind of difference,
on P's ``A_BIST_DIN[63]`` (*Log excerpts*, Equivalence of two survivors of
the derivative's mutant draw), so no proof can stand in for this survivor.
The sign-off's idle-pin rule names this case but its analysis stopped at its
CPU limit, so ``make BLOCK=hogfish64 check-survivor6`` stands in for it and
passes (*Hogfish-SHP 64: survivor 6 and its own check*). A TAP reset leaves
the element stale in the design itself, and the run after it passes.

Survivor 19
-----------

D is a single-port macro, and only the configuration block writes it. Its
port serves the configuration in cycle 0 of a slot and the period read of a
decision in cycle 1, and it is idle in cycle 2. A macro's read data changes
only at an edge at which its port reads, and each such edge is followed one
cycle later by a load of the read register (a read pending, or a BIST read
load). So the register loaded every cycle differs from the design only in a
cycle after one that loaded nothing, and each reader takes it in the cycle
right after a load:

=============================  =============  ===============  =============
Reader                         D read (pins)  Register loads   Taken
=============================  =============  ===============  =============
Wheel's period add, decision   S + 1          end of S + 2     S + 3
Configuration read, step 3     cycle 0        end of cycle 1   cycle 2
Collar compare in MBIST        cycle c        end of c + 1     c + 2
=============================  =============  ===============  =============

A configuration write in S + 3 (cycle 0 of the next slot) reaches the macro
at the end of S + 3, after the due write has taken the period, and a write
never changes the read data. A decision read in cycle 1 of a configuration
read's slot loads the register at the end of cycle 2, after the capture. No
write-back or configuration write can reach D between a read and its use,
so no run can put one there. In test mode the design freezes the register
and the mutant does not, but a core reset and a new read follow before any
reader. The spare bits of D go to no output. The equivalence checker stayed
undecided in two modes (exit 2), so this survivor has no proof either.

Survivor 8
----------

The acknowledge flop that is never reset stays high through a core reset.
When the reset lasts long enough for the ring side to see it, the ring side
closes the handshake instead of leaving the request open, and the core does
not serve the write again after the sweep. The interface leaves open which
reset offsets repeat a write (*Hogfish-SHP Interface*, Concurrent requests:
a write may or may not have been executed), and S3 of ``resets`` accepts all
three outcomes, so the test does not narrow it. With S3's resets of 4 cycles the mutant gave the same outcome at every
offset, because the acknowledge held through the reset falls at the first
edge after it, before the ring side's two-stage synchronizer (80 ns) can see
it. A scratch copy of the probe run with resets of 24 cycles moved offsets
12, 15 and 16 of the idle pass and 13 of the linked pass from a write served
again to the old group with the new rate and burst, and offset 25 of the idle
pass from the move done to the old group. The idle pass counted 10, 15 and 7
resets that kept the group, served the write again and came after the move,
against 14, 12 and 6 with the mutant, and both copies passed.

Results on the scratch copies
-----------------------------

Each mutation was applied by hand to a scratch copy of
``build/hogfish64/src`` at commit 5dca6c2. The sign-off bench was built in
Verilator with the sign-off's own options, and the probe runs used
``tb/bench.f`` as ``make bench-probes`` does. Survivors 9, 19 and 29 name one
instance, so the copies restrict them to MV and D.

========  =========================  ==========================================
Mutant    Runs                       Result
========  =========================  ==========================================
none      all twelve, both benches   all pass
6         ``tap_mbist``, ``resets``  nothing fails in either bench
8         ``resets``,                nothing fails in either bench
          ``ring_config``
9         ``tap_mbist``              sign-off bench passes; probe run fails:
                                     "MBIST status 6a3 with the faults
                                     planted, expected ea3"
13        ``tap_mbist``              both fail: "MBIST status 001 at tck edge
                                     3 after done, expected 000"
19        all twelve, both benches   nothing fails
29        ``tap_mbist``              sign-off bench passes; probe run fails:
                                     "32512 of 841622 MBIST operations at the
                                     macro pins out of the March order, the
                                     first mv port A at 103375.6 ns: write 1
                                     read 0 at 16 with 0000, expected w0 at 0
                                     in element 0, background 0"
========  =========================  ==========================================

The new checks were also seen to fail on bad benches. A scratch copy that
predicts the start one ``tck`` cycle early failed both timed runs with "MBIST
start edge at 1361663.700 ns, 1361613.700 ns predicted", and one without the
port B probes failed with "no whole March at nf port B after the run to the
end" and seven more ports, 10 of 18 ports having run the whole March.

With survivor 29 the fault run still reads 0xea3. A March in any consistent
order and its reverse finds the stuck read bits that the probe runs plant, so
only the order at the pins tells this mutant from the design. The same
``tap_mbist`` of the new bench passed on a scratch copy of the 1.1 RTL of
``hogfish``, with both timed captures and the March order as stated.

Sign-off mutants check
----------------------

``signoff run signoff/hogfish64.toml -j 3 --only design,bench,mutants`` on
commit 5dca6c2 passed design and bench and left the mutants open::

    OPEN  mutants      1 of 2 items passed, 542 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The draw is the one of the last whole sign-off, number for number, and only
mutant 13 changed verdict, to caught by ``test=tap_mbist``. Control logic
stays at 17 of 20 (85%, at least 70%).

==================================  ==================  ==================
Figure                              Before (b5d83e6)    After (5dca6c2)
==================================  ==================  ==================
Mutants caught, all modules         24 of 30            25 of 30
Mutants caught, control logic       17 of 20            17 of 20
Sign-off bench, twelve runs         23.9 s              24.4 s
``tap_mbist`` alone                 1.43 s              2.05 s
Probe runs passed                   12 of 12            12 of 12
==================================  ==================  ==================

The run times are the twelve sign-off bench runs in Verilator, built with
the sign-off's options and run one after another on the same machine, under
the limit of 40 s. The probe runs before the change ran with the options of
``make bench-probes`` on a scratch copy of the sources of commit b5d83e6. On
commit 5dca6c2, ``make BLOCK=hogfish64 bench-probes THREADS=3 SIM_THREADS=3``
passed all twelve runs with every probe check active, and its ``tap_mbist``
reported all 18 ports running the whole March, 211,138 operations, none out
of order. ``make BLOCK=hogfish64 start-up-rtl THREADS=3 START_UP_JOBS=3
SIM_THREADS=1`` passed 48 of 48 runs in four forms.

Open and unchecked
------------------

The bar of 26 is not met, and survivors 6, 8, 9, 19 and 29 stand in
``signoff/pending``. The sign-off bench may not reach inside the design, so
9 and 29 stay survivors of its draw although the probe runs catch them. The
netlist start-up runs of ``tap_mbist`` were not run, since no layout was
built for this work, and the timed captures there are unchecked. The Resets
table of *Hogfish-SHP Interface* says that a core reset while the crossing
still closes the handshake of a write makes the core execute it once more,
but it does not define that window at the pins, and by the RTL a reset
after the ring side has seen the acknowledge does not repeat the write. The
netlist and the probe runs of the 1.x block were not run with the new
checks, since its bench keeps its inputs.
