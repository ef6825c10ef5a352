Tests for the surviving mutants
===============================

The fourth whole sign-off left four mutants that no run caught. Each now has a
test in the testbench, and each test was seen to fail on a scratch copy of the
RTL with that mutation applied by hand.

::

    survivor 3 (all): rtl/hogfish_mbist_collar.sv:46: u_engine.u_mem_l2.u_collar.port_b_q stuck at 1
    survivor 13 (all): rtl/hogfish_clocking.sv:28: 'wheel_enable | engine_enable' stuck at 1, in the logic of u_clocking.wheel_request
    survivor 26 (all): rtl/hogfish_config.sv:253: '~target_write' stuck at 1, in the logic of u_engine.u_config.profile_read_next
    survivor 109 (control): rtl/hogfish_mbist.sv:168: '!op_write' inverted, in the logic of u_mbist.bist_read

Cause
-----

None of the four changes a port of the block while the macros are sound. A
collar that tests port B twice, or a controller that never compares, still
reports a clean run. A wheel branch clocked while idle costs only power, and a
profile read beside a configuration write loads data that nothing uses.

Tests
-----

The tests watch the kit's macro models, the root clock gates and the wheel
through probes in ``tb/hogfish_binds.sv``. The sign-off bench may not reach
inside the design, so the probes are only in the simulator's own file list
(``tb/bench.f``), and the sign-off runs skip these checks with a note.

========  ===================================  ===============================
Mutant    Test                                 Rule
========  ===================================  ===============================
3         ``tap_mbist``: MBIST from the TAP    MBIST tests port A and port B
          with a read bit stuck behind L2      of each two-port macro and
          port A, C1 port B and D. Status      reports each failing macro.
          must be 0x623.
13        ``idle``: the wheel and engine root  Root gate enables are low with
          gate enables must be low from 40     nothing pending.
          cycles into every gap between
          register reads.
26        Every run: no macro port is read     No macro port is read and
          and written in the same cycle.       written in the same cycle.
109       ``tap_mbist`` fault run as for 3,    As for 3.
          and the port rule as for 26.
========  ===================================  ===============================

Results on the scratch copies
-----------------------------

Each copy was built from the RTL with the shortened decision pipeline, with
the testbench and the probes, and run through all twelve runs in Verilator.
With no mutation all twelve pass, and the latency run times 535 uncontended
decisions at 11 to 13 cycles from falling due.

========  =====================  ==============================================
Mutant    Runs that fail         First error
========  =====================  ==============================================
none      none                   \-
3         ``tap_mbist``          MBIST status 423 with faults behind L2 port A,
                                 C1 port B and D, expected 623
13        ``idle``               wheel or engine root gate still enabled 300
                                 cycles into a gap after a read
26        all twelve             8 macro accesses read and wrote one port in
                                 one cycle, the first p port A
109       ``tap_mbist``          MBIST status 001 with faults behind L2 port A,
                                 C1 port B and D, expected 623
========  =====================  ==============================================

Sign-off mutants check
----------------------

The sign-off bench has no probes, so its mutants check still counts these
mutants as survivors. On the same RTL it passed with 26 of 30 caught over all
modules and 19 of 20 in control logic, and printed:

::

    note: survivor 2 (all): rtl/hogfish_wheel.sv:299: 'stage2_blocked[candidate] = (serve_valid & (serve_group == stage2_index[candidate])) |' stuck at 0, in the logic of u_engine.u_wheel.stage2_blocked
    note: survivor 3 (all): rtl/hogfish_mbist_collar.sv:46: u_engine.u_mem_l2.u_collar.port_b_q stuck at 1
    note: survivor 12 (all): rtl/hogfish_clocking.sv:28: 'wheel_enable | engine_enable' stuck at 1, in the logic of u_clocking.wheel_request
    note: survivor 27 (all): rtl/hogfish_config.sv:246: '~target_write' stuck at 1, in the logic of u_engine.u_config.profile_read_next
    note: survivor 100 (control): rtl/hogfish_ring_ops.sv:421: '~work_single' stuck at 1 in 'work_unlink & ~work_single', in the logic of u_engine.u_ring_ops.write_previous_b

Survivors 12 and 27 are mutants 13 and 26 under new numbers. The MBIST
controller mutant is no longer drawn. Survivors 2 and 100 are new with the
reworked wheel and ring operations and have no test yet.

Runs in CI
----------

``make bench-probes`` runs all twelve runs through ``tb/bench.f`` with
registers and memories started at 0, and fails unless every run ends in
``BENCH PASS`` and reports that its probes watched every macro port, the
wheel and both root gates. CI runs it, and ``make test-bench-probes`` checks
that it fails on ``tests/cases/bench_no_probes.f``, the file list without the
probes (12 of 12 runs fail). On scratch copies of the released RTL it failed
on survivor 28 of the release draw (``profile_read_next`` with
``~target_write`` stuck at 1, all twelve runs), on survivor 12 (the wheel
clock request stuck on, the ``idle`` run) and on survivor 3 (``port_b_q`` of
the L2 collar forced to 1, ``tap_mbist`` reading MBIST status 423 where 623
was expected).
