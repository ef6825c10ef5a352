# Hogfish-SHP

Hogfish-SHP is the rate-grouped shaping eligibility engine of a carrier Ethernet
access traffic manager. It decides which of 512 subscriber queues may send next
on a 10 Gb/s uplink. The buffer manager reports every packet that enters or
leaves a queue, each queue refills a token bucket at its own rate, queues of
one rate share one of 44 rate groups served on a fixed period, and the IDs of
queues that have earned the right to send leave for the packet scheduler. The
block is one flat hard macro in IHP SG13G2 at 120 MHz, with about 32,000
instances, ten SRAM macros, eight placement-ordered scan chains, memory BIST
and an IEEE 1149.1 TAP. Configuration arrives on a daisy-chained register ring
on its own clock.

![Routed layout](doc/images/hogfish_layout.png)

The picture is the routed layout judged by the sign-off run below (built by
`make final` from commit e809364 on, unchanged since), drawn by `make
layout-picture`. The notification FIFO, the ring and TAP pins and two link
macros sit on the north edge, the backlog, profile, link and descriptor macros
form the spine, and the credit, timestamp and eligible FIFO macros sit on the
south edge.

**Status.** The whole sign-off run on commit e15cc9b ended in SIGNOFF PASS (29
checks passed, frozen, rebuilt, levels, faults and record not applicable), and
the project's own checks pass on the same routed layout. The RTL is frozen at
commit 730b24f. After the freeze an RTL change needs a reason from a report, a
review or a failing test. The die is 1,880.16 x 1,632.96 um (3.070 mm2).

## Targets and results

All figures come from the whole sign-off run on commit e15cc9b
(runs/signoff_fourth.rst) or from the project's checks on the same routed
layout.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Decisions under sustained full load | at least 333 per 1,000 cycles | 333.3 | bench `workload` |
| Service lost per rate change | at most 6 cycles | 3 | bench `rate_change` |
| Group due to ID in the output register | at most 14 cycles | 14 (7 of them taken from the pipeline document, see below) | bench `latency` |
| Setup at 8.333 ns, slow corner, 0.25 ns uncertainty, 5% derates | no negative slack | +0.783 ns (worst of four modes) | sign-off `slack` |
| Hold, 0.05 ns uncertainty, both corners | no negative slack | +0.084 ns | sign-off `slack` |
| Static IR drop at the workload's power | at most 1.6% per rail | 0.41% (4.9 mV) | sign-off `ir` |
| Idle standard-cell power over full load | at most 15% | 11.8% (4.09 of 34.7 mW) | `make power-ratio` |
| Supply current density at 1.25 times the workload | under 70% of the LEF limit | 14.2% (TopVia1) | `make current-density` |
| DRC, LVS, router violations, antennas | none | 0, clean, 0, 0 | sign-off `drc`, `lvs`, `routing`, `antenna` |
| Synthesized cells | at most 64,000 | 32,057 | sign-off `size` |
| Lines and branches covered | at least 90% | 99.7% and 99.6% | sign-off `coverage` |
| Mutants caught, all modules and control | 85% and 70% | 90% and 95% | sign-off `mutants` |
| Scan shift through all eight chains | every bit | 22,276 bits, no mismatch | `make test-dft` |
| MBIST started through the TAP | done, no fail | status 0x001 | `make test-dft` |
| No control output unknown after reset | none | pass on RTL and netlist | `make test-dft` |
| Floorplan rules | the plan's | pass | `make check-floorplan` |

Other figures of the run: clock skew 0.19 ns and insertion 2.11 ns at the slow
corner, 62.3 mW in the workload (15.6 mW of it in the macros), 63.5% of the
core filled after routing, 2.73 m of signal wire.

The due-to-output latency cannot be seen whole at the pins, because no pin
shows when a group falls due. The bench measures the last six cycles (update
time to output register) exactly, measures every other uncontended decision
against the first, and takes the seven cycles from falling due to the update
from the pipeline document.

## Open items and known weaknesses

- Four drawn mutants survive, three of the 30 over all modules and one of
  the 20 in control logic, each listed by the sign-off run. Two of them, MBIST
  on one port of L2 (3) and reads on MBIST write steps (109), would show only
  with a faulty macro. The wheel clock request stuck on (13) costs only power.
  The extra profile read on configuration writes (26) returns data that
  nothing uses. The TAP reset synchronizer's output stuck released (22)
  survived the previous draw and is now caught by a test of `trst_n` alone.
- With all 512 queues in one group, the group lock lets a single group carry
  about 109 ring operations per 1,000 cycles (bench `one_group`), below line
  rate when every packet empties its queue. Design review, second review,
  case 2.
- The SRAM macros are black boxes to LVS and DRC, as the kit's are, and the
  density rules were not run.
- The kit's extraction rules are nominal only, so sign-off takes the slow and
  fast corners as the nominal capacitance times 1.12 and 0.88.

## Tools

The project's sign-off is the `signoff` command, which must be on the PATH.
Only its SIGNOFF PASS is a sign-off. Synthesis, placement and routing,
simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the
step each one runs. OpenROAD draws the pictures, KLayout streams the GDS,
Verilator builds the testbench and ImageMagick reduces the picture. The IHP
SG13G2 kit is read from `$PDK_ROOT` and the platform's LEF files from
`$FLOW_HOME`. Nothing of either is copied into the repository.

## Building and checking

`build/` holds every result, and each stage is redone only when the content of
its inputs changes.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the sign-off command's function checks (bench, coverage, mutants), the flow through placement with its gates, the floorplan check, equivalence of the placed netlist and the early sign-off |
| `make final` | Synthesis, floorplan, placement with scan, clock trees, routing, final DEF, netlist and GDS |
| `make views` | Hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC of every mode, scan chain definitions, clock tables |
| `make check-views` | Reads every view back as the chip's tools would, and checks the integration notes' generated tables against the views |
| `make signoff` | The layout and views from a clean checkout, the whole sign-off and the project's own checks |
| `make test-dft` | Scan chain definitions and rules, scan shift, MBIST through the TAP, reset from X |
| `make power-ratio current-density` | Idle power ratio and supply current density on the routed layout |

The hand-off views are not kept in the repository. `make views` writes them
into `build/phys/views` from the routed layout of the checked-out commit, after
`make final`. The views that the integration notes describe were built from the
layout signed off at commit e15cc9b, and passed `make check-views`.

## Documents

- [Specification](doc/specification.rst): the engine, its rules and modes, clocking, floorplan and power.
- [Engine pipeline](doc/pipeline.rst): the three-cycle slot, the reservation table of every macro port, the credit pipeline and the latency.
- [Interface](doc/interface.rst): ports, protocols, register ring, register map, TAP and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the review findings, their fixes and the runs that cover them.
- [Integration notes](doc/integration.rst): the hand-off views and their read-back, pin map, power taps, port budgets, clock tables and the bring-up, scan and MBIST sequences.
- [Run records](runs/): one table of the runs and a short record of each decisive one.
