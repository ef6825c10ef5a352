Fourth whole sign-off
=====================

The fourth whole run took the same routed layout as the third and the bench
of commit e15cc9b, which adds a test of a TAP reset by ``trst_n`` alone. It
ended in SIGNOFF PASS with the same figures, and the mutant that held the TAP
reset synchronizer released is now caught.

::

    PASS  mutants      2 of 2 items passed, 472 s
            note: survivor 3 (all): rtl/hogfish_mbist_collar.sv:46: u_engine.u_mem_l2.u_collar.port_b_q stuck at 1
            note: survivor 13 (all): rtl/hogfish_clocking.sv:28: 'wheel_enable | engine_enable' stuck at 1, in the logic of u_clocking.wheel_request
            note: survivor 26 (all): rtl/hogfish_config.sv:253: '~target_write' stuck at 1, in the logic of u_engine.u_config.profile_read_next
            note: survivor 109 (control): rtl/hogfish_mbist.sv:168: '!op_write' inverted, in the logic of u_mbist.bist_read
    SIGNOFF PASS hogfish: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ============== ==============
Figure                          Third run      Fourth run
=============================== ============== ==============
Mutants caught, all / control   86.7% / 95%    90% / 95%
Setup slack, worst              +0.783 ns      +0.783 ns
Hold slack, worst               +0.084 ns      +0.084 ns
Static IR drop                  0.41%          0.41%
=============================== ============== ==============

The four survivors left need a faulty macro (3, 109), change only power (13)
or return data that nothing reads (26). No test at the pins was found for
them. Density rules were not run, and the macros are black boxes to DRC and
LVS.
