Hogfish-SHP 64: survivor 6 and its own check
============================================

Mutant 6 of the derivative's draw removes the reset of the MBIST
controller's ``element`` register (``hogfish_mbist.sv:98``). It survives the
sign-off's draw, and the sign-off's rule for mutants that change only a RAM's
idle pins did not set it aside. This record gives what the sign-off compared,
what the mutant reaches, and the check of the project's own that stands in for
the rule.

What the sign-off compared
--------------------------

``signoff run signoff/hogfish64.toml --only design,bench,mutants -j 4`` on
commit 5dc0c29 passed design and bench and drew the same 30 mutants as the
release 2.0 sign-off, with the same verdicts: 25 of 30 caught, 6 a survivor,
7 set aside. The step took 457 s, the whole run 7 min 37 s. The sign-off
judged mutant 6 three ways, and none of them decided it:

==============  ==========================================  ===========================================
Step            What it compares                            Outcome for 6
==============  ==========================================  ===========================================
Bench runs      The twelve runs of the sign-off bench on    Every run ends in BENCH PASS. The kept log
                the mutated RTL, from all ones with seed    is the last run, ``ring_config``.
                1, judged by each run's verdict alone
Proof           A miter of the mutant against the design    "No output failed in 7 frames", "Reached
                over 1,201 compared signals (the block's    limit on the number of timeframes (8)", so
                outputs and the macros' input pins, with    neither a proof nor a counterexample
                the macros cut out and their outputs
                among 578 free inputs)
Idle-pin rule   One property, that nothing but idle RAM     Stopped at its CPU limit of 21 s in frame
                pins differs, checked by the rule's own     15 (18.6 s of CPU in this run, 27 s in the
                prover                                      release run), with no verdict
==============  ==========================================  ===========================================

The rule did not set 6 aside because its analysis did not finish, which the
sign-off's help allows for on a large design. The same analysis proved mutant
7 in 0.06 s. A scratch copy of the configuration with ``patience = 16`` gave
the rule's prover the same CPU limit of 21 s and the same outcome, so the
patience setting does not reach it. The model that the rule proves is not kept
after the run, so which pins it treats as idle cannot be read from its files.

What the mutant reaches
-----------------------

The register is read by the March decode, which acts only in the March
phase, and by the data bit of the controller's bus register, which is loaded
at every edge of the bist branch. Every run passes through idle with the run
flag set, and that edge loads element 0, so a March always starts from the
design's state. A stale element therefore only exists after a reset in the
middle of a run, or from power-up. Elements 3 and 5 (``element`` 2 and 4) invert the data bit
while idle, and the bit reaches the ten collars alone. There it drives the
BIST data pins of every port and the expected-data register. The register is
compared only two cycles after a BIST read, and no read is issued before the
first March edge, so neither the fail flags nor the status can see it. The
BIST data pins act only while their port has BIST selected and its BIST
enable high, and the enable is low until the first March operation.

Both copies were simulated from the pins over the twelve sign-off runs, with
every macro port, every output and the collars', controller's, status and
TAP registers dumped at each falling ``clk`` edge. Only ``tap_mbist``
differed outside the element register, in its step "MBIST reset by rst_n in
its fifth element, then a new run":

==================================  =========================================
Signal                              Difference
==================================  =========================================
``BIST_DIN`` of all 18 macro ports  All ones against zeros from 1,159,615.750
                                    to 1,165,812.370 ns, 2,885 port samples
``BIST_DIN``, ``BIST_EN`` low       2,867 of the samples, 2,555 of them while
                                    the port's functional pins read or wrote
``BIST_DIN``, ``BIST_EN`` high and  18 samples, the first cycle of the new
``BIST_MEN`` low                    run
Collars' data and expected-data     Over the same span, with the compare
registers                           strobe low in both copies
Fail flags, MBIST status, TAP       None
registers, block outputs
==================================  =========================================

So the mutant changes only BIST data pins whose pin set does not act. The
*Hogfish-SHP Specification*, MBIST, fixes the operations at the BIST pins and
no value of an unselected or disabled pin, and *Hogfish-SHP Interface* fixes
only the block's pins, so no test from the pins can catch it. This is the
case that the sign-off's rule names, and the sign-off cannot decide it on this
design.

The own check
-------------

``make BLOCK=hogfish64 check-survivor6`` stands in for the rule on this
survivor. It applies the committed mutation to a copy of the derivative's
sources, builds the sign-off bench twice with a pin dump bound in, and runs
every run of the design's bench list on both, from all ones with seed 1 as the
sign-off's mutant runs do. At each falling ``clk`` edge the dump records every
input and output pin of the 18 macro ports, with a count of clock edges, and
every output of the block. The comparison walks both dumps cycle by cycle and
fails on any difference except at a pin whose set acts in neither copy:

================================================================  =================================
Pins                                                              Idle while
================================================================  =================================
``CLK``, ``MEN``, ``WEN``, ``REN``, ``ADDR``, ``DIN``, ``BM``     ``BIST_EN`` high or ``MEN`` low
``BIST_CLK``, ``BIST_MEN``, ``BIST_WEN``, ``BIST_REN``,           ``BIST_EN`` low or ``BIST_MEN``
``BIST_ADDR``, ``BIST_DIN``, ``BIST_BM``                          low
``BIST_EN``, ``DLY``                                              both sets idle
``DOUT``, block outputs                                           never
================================================================  =================================

The check cannot run, and exits with 2, when a patch does not apply, a bench
does not build, the design fails a run, a dump is missing, is cut short or
holds a line it cannot parse, no cycle was sampled, or a dump names other than
18 macro ports or one set of outputs. A mutant whose own bench fails counts
as a difference.

=========================================  ==============================================  =========
Run                                        Result                                          Time
=========================================  ==============================================  =========
``check-survivor6`` on commit 138aae1      PASS, 12 of 12 runs, 2,885 idle-pin             2 min 2 s
                                           differences, all in ``tap_mbist``
``test-survivor6-check``, mutant 29        FAIL as required: 27,392 differences in         101 s
                                           ``tap_mbist``, the first at ``BIST_ADDR`` of
                                           MV port A at 103,371.430 ns (0x00 against
                                           0x10)
``test-survivor6-check``, mutant 13        FAIL as required: ``tdo`` at 1,336,815.730 ns,  98 s
                                           and the mutant's bench failed
``test-survivor6-check``, eight small      two pass, two fail on an enabled address and    under 1 s
dumps in ``tests/cases/pins``              an output, four refused (unparsed line, no
                                           cycles, no end line, missing dump)
=========================================  ==============================================  =========

``test-survivor6-check`` took 3 min 21 s in all. Mutant 29 also showed idle
differences of MV's BIST address in every run, which the check excused. The
runs used four cores at most, the two copies side by side on one core each.

Open and unchecked
------------------

The check covers the twelve sign-off runs from all ones, not every input
sequence, and it samples once a ``clk`` cycle, so the timing of a change
inside a cycle on the ``ring_clk`` and ``tck`` outputs is not compared. It
runs in the simulator's Verilator-compatible build, not in the sign-off's own
build of ``mutated.v``. The sign-off's draw still counts 6 as a survivor, so
the bar of 26 of 30 stays unmet.

Draw run again
--------------

The draw was run again alone (``signoff run signoff/hogfish64.toml --only
mutants``) with sign-off 1.6d, on the derivative's sources of release 2.1. It
gave the same result in 529 s: 25 of 30 caught over all modules, survivor 6
(``u_core.u_mbist.element`` never reset) still without a verdict from the
idle-pin rule, and the control logic's item passed. The row in
``signoff/pending`` stays with its 'tool:' reason.
