# Hogfish-SHP

Hogfish-SHP is the rate-grouped shaping eligibility engine of a carrier Ethernet
access traffic manager. It decides which of 512 subscriber queues may send next
on a 10 Gb/s uplink. The buffer manager reports every packet that enters or
leaves a queue, each queue refills a token bucket at its own rate, queues of
one rate share one of 44 rate groups served on a fixed period, and the IDs of
queues that have earned the right to send leave for the packet scheduler. The
block is one flat hard macro in IHP SG13G2 at 120 MHz, with about 35,000
instances, ten SRAM macros, eight placement-ordered scan chains, memory BIST
and an IEEE 1149.1 TAP. Configuration arrives on a daisy-chained register ring
on its own clock.

![Routed layout](doc/images/hogfish_layout.png)

The picture is the released layout, built by `make final` from commit
e3f9e33 and drawn by `make layout-picture`. The notification FIFO, the
ring and TAP pins and two link macros sit on the north edge, the backlog,
profile, link and descriptor macros form the spine, and the credit, timestamp
and eligible FIFO macros sit on the south edge.

**Status.** Release 1.0 is commit e3f9e33 (tag `v1.0`). From a fresh
clone of that commit with an empty `build/`, `make signoff` rebuilt every stage
to GDS and ran the whole sign-off, which ended in SIGNOFF PASS (31 checks
passed), and every check of the project's own passed. `signoff run
signoff/hogfish.toml --release` then ended in SIGNOFF PASS on the same build
(31 checks passed, runs/release.rst). The die is the outline frozen with the
RTL, 1,880.16 x 1,632.96 um (3.070 mm2). Later commits change documents only.

## Targets and results

All figures come from the release run on commit e3f9e33
(runs/release.rst): the sign-off command's report, or the project's own checks
on the same routed layout.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Decisions under sustained full load | at least 333 per 1,000 cycles | 333.3 | bench `workload` |
| Ring operations of one group, each packet emptying its queue | at least 248 per 1,000 cycles, `notify_ready` never falls | 249.3, never falls | bench `one_group` |
| Service lost per rate change | at most 6 cycles | 0 | bench `rate_change` |
| Group due to ID in the output register, measured whole | at most 14 cycles | 13 (535 decisions) | bench `latency` |
| Setup at 8.333 ns, slow corner, 0.25 ns uncertainty, 5% derates | no negative slack | +0.888 ns (worst of four modes) | sign-off `slack` |
| Hold, 0.05 ns uncertainty, both corners | no negative slack | +0.098 ns | sign-off `slack` |
| Static IR drop at the workload's power | at most 1.6% per rail | 0.43% (5.1 mV) | sign-off `ir` |
| Idle standard-cell power over full load | at most 15% | 11.3% (3.83 of 33.95 mW) | `make power-ratio` |
| Supply current density at 1.25 times the workload | under 70% of the LEF limit | 13.2% (TopVia1) | `make current-density` |
| Die area (outline frozen with the RTL) | at most 3,071,000 um2 | 3,070,226 um2 | sign-off `goals` |
| DRC, LVS, router violations, antennas | none | 0, clean, 0, 0 | sign-off `drc`, `lvs`, `routing`, `antenna` |
| Synthesized cells | at most 64,000 | 34,973 | sign-off `size` |
| Lines and branches covered | at least 90% | 98.8% and 98.9% | sign-off `coverage` |
| Mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | 26 of 30 (86.7%) and 19 of 20 (95%) | sign-off `mutants` |
| Review fixes planted back as faults | each caught | 11 of 11 | sign-off `faults` |
| Scan shift through all eight chains | every bit | 23,584 bits, no mismatch | `make test-dft` |
| MBIST started through the TAP | done, no fail | status 0x001 | `make test-dft` |
| No control output unknown after reset | none | pass on RTL and netlist | `make test-dft` |
| Floorplan rules | the plan's | pass | `make check-floorplan` |
| Hand-off views read back | no mismatch | 10 of 10 | `make check-views` |

Other figures of the run: clock skew 0.24 ns and insertion 2.05 ns at the slow
corner, 60.3 mW in the workload (14.0 mW of it in the macros), 65.1% of the
core filled after routing, 3.08 m of signal wire.

## Open items and known weaknesses

- Five drawn mutants survive (2, 3, 12 and 28 of the 30 over all modules, 100
  of the 20 in control logic). Survivor 2 changes terms of the last
  tournament stage that can never act, and 100 writes a link word with the
  value it already holds, so no test can see either. Survivors 3 (MBIST on one
  port of L2), 12 (wheel clock request stuck on, power only) and 28 (an extra
  profile read beside a configuration write) are caught by tests that watch
  the macros and root gates through probes (runs/survivor_tests.rst). The
  sign-off bench may not reach inside the design, so those tests run in the
  simulator's own file list (`tb/bench.f`) by `make bench-probes`, which CI
  runs, and the sign-off draw still counts the three as survivors.
- The one-group ring-operation rate of 249.3 per 1,000 cycles is what the
  `one_group` run offers (one packet every 8 cycles). One ring operation per
  slot, 333 per 1,000 cycles, is the design's limit. The run uses a period of
  8 cycles, and the decision margin at the shortest period of 6 cycles is
  computed in the specification, not run.
- The sign-off power analysis charges the clock pin of each scan flop with
  the power table of its state and its default table together, which puts
  its 60.3 mW about 12 mW above the router's power of the same activity
  (runs/idle_power.rst). The idle ratio is taken from the router's figures.
  On the previous layout, counted the sign-off way, it was 11.5% against
  11.8%.
- The SRAM macros are black boxes to LVS and DRC, as the kit's are, and the
  density rules were not run.
- The kit's extraction rules are nominal only, so sign-off takes the slow and
  fast corners as the nominal capacitance times 1.12 and 0.88.
- The abstract closes TopMetal2 over the whole block, the supply taps
  included, so the chip reaches the taps only through wires drawn onto them.
- In a four-state simulation the profile macro holds unknown values after
  power-up, and the first move of a queue compares its group against them,
  so the testbench runs stall there. The sign-off command runs the testbench
  two-state, where this does not arise, and in the simulator the runs pass
  with registers and memories started at 0.

## Tools

The project's sign-off is the `signoff` command, which must be on the PATH.
Only its SIGNOFF PASS is a sign-off. Synthesis, placement and routing,
simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the
step each one runs. OpenROAD draws the pictures and reads the views back,
KLayout streams and checks the GDS, Verilator builds the testbench and
ImageMagick reduces the picture. The IHP SG13G2 kit is read from `$PDK_ROOT`
and the platform's LEF files from `$FLOW_HOME`. Nothing of either is copied
into the repository.

## Building and checking

`build/` holds every result, and each stage is redone only when the content of
its inputs changes.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the sign-off command's function checks (bench, coverage, mutants), the testbench with its probes, the flow through placement with its gates, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make bench-probes` | Every testbench run with the probes that the sign-off bench may not carry |
| `make final` | Synthesis, floorplan on the frozen outline, placement with scan, clock trees with the shift-mode hold repair, routing, final DEF, netlist and GDS |
| `make views` | Hand-off views in `build/phys/views`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, SDC of every mode, scan chain definitions |
| `make check-views` | Reads every view back as chip integration would (doc/integration.rst) |
| `make signoff` | The layout and views from a clean checkout, the whole sign-off and every check of the project's own |
| `make test-dft` | Scan chain definitions and rules, scan shift, MBIST through the TAP, reset from X |
| `make power-ratio current-density` | Idle power ratio and supply current density on the routed layout |

The hand-off views are not kept in the repository. Build them from the
released commit with `make views`, and read them back with `make check-views`.

## Documents

- [Specification](doc/specification.rst): the engine, its rules and modes, clocking, floorplan and power.
- [Engine pipeline](doc/pipeline.rst): the three-cycle slot, the reservation table of every macro port, the ring operations, the credit pipeline and the latency.
- [Interface](doc/interface.rst): ports, protocols, register ring, register map, time base, TAP and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the findings of three reviews, their fixes and the runs and faults that cover them.
- [Integration notes](doc/integration.rst): pin map, supplies, budgets, clocks, reset, scan and MBIST sequences for the chip team.
- [Release note](doc/release.rst): release 1.0, its views and open items.
- [Run records](runs/): one table of the runs and a short record of each decisive one.
