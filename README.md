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
on its own clock. The derivative `hogfish64` is the same engine with 64 rate
groups and an outline of its own (Hogfish-SHP 64, below), and `hogfish133`
is a speed grade of the 44-group block at 133.3 MHz in the same outline
(Hogfish-SHP 133, below).

![Routed layout](doc/images/hogfish_layout.png)

The picture is the layout of release 1.1, built by `make eco-final` and drawn
by `make layout-picture`. Releases 1.2 and 1.3 add only the density fill,
which the picture leaves out. The notification FIFO, the ring and TAP pins and two
link macros sit on the north edge, the backlog, profile, link and descriptor
macros form the spine, and the credit, timestamp and eligible FIFO macros sit
on the south edge.

**Status.** Release 1.3 is commit 9b7bd51, and it is not signed off. It is
the routed layout of release 1.1 (commit f263d37) with its density fill made
again so that fill keeps off every net with little setup slack, and with
hand-off views that count the fill (doc/fill.rst, doc/integration.rst).
Release 1.2 (commit 25bc83d) was the first fill, and it was signed off.
Release 1.1 is a functional ECO on the routed layout of release 1.0 (commit
e3f9e33). It makes the start-up defined from unknown or random register and
memory contents, adds 364 spare cells, and opens the abstract at every pin and
supply tap. The 1.0 RTL and flow stay as they were, so `make final` rebuilds
the 1.0 database, the ECO's RTL and test changes are patches in `eco/` that
`make eco-sources` applies to a copy, and `make fill` fills the ECO's routed
database. From a fresh clone of commit 9b7bd51 with an empty `build/`, `make
signoff` rebuilt the three layouts and the views and ended in SIGNOFF PASS
(32 checks passed, the frozen check and the density rules among them), and 7
of the 8 checks of the project's own passed. `make fill-timing` failed on its
limit of 0.1 ns of setup lost to the fill, which stands in `signoff/pending`
(Open items). `signoff run signoff/hogfish.toml --release` ended in SIGNOFF
PASS on a build of the same layout
([runs/release_1_3.rst](runs/release_1_3.rst)). Later commits add the
derivative below and share the flow with it. A clean clone of commit
76392be, the derivative's release 2.1, built `hogfish` with `make final
eco-final fill THREADS=4` in 21 minutes 7 seconds, and gave the release's 1.1
netlist (sha256 4f28f6ec13c9) and filled DEF (c9b728a954c3) byte for byte
(runs/release_2_1.rst). The ECO's test patch now also makes `tap_mbist` read
back every profile and period after scan mode, and the fault `macro_hold`
plants R7's macro hold back in a copy of the routed netlist. On `hogfish`,
`signoff run signoff/hogfish.toml --only design,bench` passed 17 of 17 at
commit 76392be, and `--only faults` caught 14 of 14 on the commit that added
the fault (runs/macro_hold.rst). The whole sign-off of `hogfish` was not run
again.

## Targets and results

All figures come from the release run of 1.3 on commit 9b7bd51
(runs/release_1_3.rst): the sign-off command's report, or the project's own
checks on the same layout. The density shares are the fill stage's own
report, and the sign-off's density rules are the verdict.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Decisions under sustained full load | at least 333 per 1,000 cycles | 333.3 | bench `workload` |
| Ring operations of one group, each packet emptying its queue | at least 248 per 1,000 cycles, `notify_ready` never falls | 249.3, never falls | bench `one_group` |
| Service lost per rate change | at most 6 cycles | 0 | bench `rate_change` |
| Group due to ID in the output register, measured whole | at most 14 cycles | 13 | bench `latency` |
| Setup at 8.333 ns, slow corner, 0.25 ns uncertainty, 5% derates | no negative slack | +0.756 ns (worst of four modes; 1.0: +0.888 ns) | sign-off `slack` |
| Hold, 0.05 ns uncertainty, both corners | no negative slack | +0.098 ns | sign-off `slack` |
| Setup with the fill counted as grounded wires, hold at the worse of that and no fill, endpoint by endpoint, every mode, slow, typical and fast corners | no negative slack | +0.665 ns and +0.098 ns | `make fill-timing` |
| Setup lost to the fill counted as grounded, every endpoint under 1.5 ns, slow corner | at most 0.1 ns | **0.244 ns**, 208 endpoints over 0.1 ns (pending) | `make fill-timing` |
| Static IR drop at the workload's power | at most 1.6% per rail | 0.43% (5.1 mV) | sign-off `ir` |
| Idle standard-cell power over full load | at most 15% | 11.2% (3.83 of 34.14 mW) | `make power-ratio` |
| Supply current density at 1.25 times the workload | under 70% of the LEF limit | 13.2% (TopVia1) | `make current-density` |
| Die area (outline frozen with the RTL) | at most 3,071,000 um2 | 3,070,226 um2 | sign-off `goals` |
| Fill against the 1.1 layout: ports, netlist, logic, clock tree, placement, base layers, pins, pin order, outline, Via1 to TopVia2 | unchanged | 15 of 15 items, 0 cells added, removed, resized or moved | sign-off `frozen` |
| Fill against the 1.1 routed database: every net's wires, vias and supply boxes | unchanged | 901,058 shapes of 47,351 nets identical | `make fill` |
| DRC with the density rules, LVS, router violations, antennas | none | 0, clean, 0, 0 | sign-off `drc`, `lvs`, `routing`, `antenna` |
| Activ density (AFil.g, g2, g3) | 35 to 55% of the die, 25 to 65% of each 800 um window; plan: 2 points inside the die floor, 4 inside the window floor | 37.9%, windows 37.1 to 38.6% | sign-off `drc`, fill stage |
| GatPoly density (GFil.g) | at least 15% | 20.3%, no fill | sign-off `drc` |
| Metal1 to Metal5 density (Mn.j, Mn.k, MnFil.h, MnFil.k) | 35 to 60% of the die, 25 to 75% of each window; plan as for Activ, and 5 and 10 points inside the ceilings | die 38.1% (Metal2) to 47.7% (Metal5), windows 29.8% (Metal2) to 53.7% (Metal5) | sign-off `drc`, fill stage |
| TopMetal1 and TopMetal2 density (TM1.c, d, TM2.c, d) | 25 to 70% of the die | 43.7% and 41.3% | sign-off `drc`, fill stage |
| Slits in wide metal (Slt.i) | no plate wider than 35 um without slits | none wider than 35 um | sign-off `drc` |
| Synthesized cells | at most 64,000 | 35,032 | sign-off `size` |
| Lines and branches covered | at least 90% | 99.53% and 99.43% | sign-off `coverage` |
| Mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | 26 of 30 (86.7%) and 19 of 20 (95%) | sign-off `mutants` |
| Review fixes planted back as faults | each caught | 13 of 13 | sign-off `faults` |
| Start from unknown and from random contents | every run passes | RTL 48 of 48, netlist 17 of 17 | `make start-up-rtl` (CI on the same commit), `start-up-netlist` |
| Scan shift through all eight chains | every bit | 23,623 bits, no mismatch | `make test-dft` |
| MBIST started through the TAP | done, no fail | status 0x001 | `make test-dft` |
| No control output unknown after reset | none | pass on RTL and netlist | `make test-dft` |
| Floorplan rules | the plan's | pass | `make check-layout-floorplan` |
| Hand-off views read back, a chip routed onto the filled block's abstract | no mismatch, no violation | 41 of 41, 98 pins and 12 taps reached | `make check-views` |
| Views' hold, every endpoint, mode and corner, against the worse fill bound | no margin beyond it | none beyond it | `make check-views` |

Other figures of the run: clock skew 0.22 ns and insertion 2.07 ns at the slow
corner, 60.4 mW in the workload (14.0 mW of it in the macros), 65.7% of the
core filled after routing, 3.36 m of signal wire.

## Hogfish-SHP 64

`hogfish64` is the same engine at the 64 rate groups that the requirements
plan, for an access node that shapes more distinct rates. It has the
function of release 1.1, the ports, clocks, modes, memories and targets of
`hogfish`, and an outline of its own, 1,880.16 x 1,769.04 um (aspect 1.06),
derived from its first synthesis of 41,919 instances. Its top sets
`GROUPS`, `VERSION` (32'h4853_4001, with the group count in bits 15:8) and
`IDCODE` (32'h1484_0001) on the engine, which is built from the 1.1 sources
with a patch of the derivative's own (`hogfish64/`). It carries 444 spare
cells, and its repairs hold every net to 0.8 ns of transition. Every target
runs on it with `BLOCK=hogfish64`, and `make hogfish64-signoff` rebuilds it
from a clean checkout and runs its sign-off and its own checks. Its RTL and
outline are frozen (doc/specification.rst, Derivative at 64 groups).

![Routed layout of hogfish64](doc/images/hogfish64_layout.png)

The picture is the routed layout of releases 2.0 and 2.1 without the fill, drawn by
`make BLOCK=hogfish64 layout-picture`. The macro rows are those of
`hogfish`, and the lower band, which holds the wheel, takes 65% of the height
between the spine and the edge rows.

**Status.** Release 2.1 of the derivative is the routed layout of release
2.0 with a new density fill, and it is not signed off. From a fresh clone of
commit 76392be with an empty `build/`, `make hogfish64-signoff THREADS=8`
built the layout, fill and views in 83 minutes. The routed DEF before the
fill (sha256 847b41318e05) and the final netlist (e28f410679c1) are those of
release 2.0 byte for byte, and the sign-off's frozen check holds the fill to
that routed DEF. The sign-off step ended in SIGNOFF OPEN with 30 checks
passed and the mutant draw open, and 9 of the 10 steps of the project's own
passed. `make fill-timing` failed its loss limit. `signoff run
signoff/hogfish64.toml --release` then failed on the mutant draw alone. Both
misses stand in `signoff/pending`, the draw's with a 'tool:' reason, since
the sign-off's rule for idle RAM pins gives no verdict on survivor 6. All
figures below come from that build
([runs/release_2_1.rst](runs/release_2_1.rst)), and the figures of release
2.0 are in [runs/release_2_0.rst](runs/release_2_0.rst).

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Decisions under sustained full load | at least 333 per 1,000 cycles | 333.3 | bench `workload` |
| Ring operations of one group | at least 248 per 1,000 cycles | 249.3 | bench `one_group` |
| Service lost per rate change | at most 6 cycles | 3 | bench `rate_change` |
| Group due to ID in the output register | at most 14 cycles | 13 | bench `latency` |
| Setup, slow corner, four modes | no negative slack | +1.292 ns | sign-off `slack` |
| Hold, both corners | no negative slack | +0.099 ns | sign-off `slack` |
| Setup and hold with the fill, every mode, three corners | no negative slack | +1.204 ns and +0.099 ns | `make fill-timing` |
| Setup lost to the fill counted as grounded, endpoints under 1.5 ns | at most 0.1 ns | **0.169 ns**, 25 endpoints over 0.1 ns (pending): launch clock +0.077, capture clock -0.049, data +0.141 | `make fill-timing` |
| Static IR drop at the workload's power | at most 1.6% | 0.42% | sign-off `ir` |
| Idle standard-cell power over full load | at most 15% | 10.9% (4.24 of 38.97 mW) | `make power-ratio` |
| Supply current density | under 70% of the limit | 14.1% (TopVia1) | `make current-density` |
| Die area (outline frozen with the RTL) | at most 3,327,000 um2 | 3,326,078 um2 | sign-off `goals` |
| DRC with the density rules, LVS, router violations | none | 0, clean, 0 | sign-off `drc`, `lvs`, `routing` |
| Lowest fill window, Metal2 to Metal5 | the fill plan's margin, 29.0% | 29.98%, 29.25%, 30.08%, 34.67% (rule 25%) | fill stage |
| Filled layout against the routed database of release 2.0 | no cell, pin, via or outline changed | 15 of 15 items, 0 cells changed | sign-off `frozen` |
| Synthesized cells | at most 82,000 | 41,909 | sign-off `size` |
| Lines and branches covered | at least 90% | 99.53% and 99.43% | sign-off `coverage` |
| Mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | **25 of 30** (pending, tool) and 17 of 20 | sign-off `mutants` |
| Survivor 6 against the design at every output and enabled macro port | no difference | 12 of 12 runs alike | `make BLOCK=hogfish64 check-survivor6` |
| Review fixes planted back as faults | each caught | 25 of 25 | sign-off `faults` |
| Start from unknown and random contents | every run passes | RTL 48 of 48; netlist four-state 12 of 12, random 5 of 5 | `make start-up-rtl` (CI), `start-up-netlist` |
| Scan shift through all eight chains | every bit | 26,567 bits, no mismatch | `make test-dft` |
| MBIST started through the TAP | done, no fail | status 0x001 | `make test-dft` |
| `VERSION` and `IDCODE` on both blocks | the block's own | both read and checked | bench `ring_config`, `make identity-1x` |
| Spare cells against their plan | every cell, tie and reach | 444 in 20 clusters, each with its own tie cell; every logic cell within 374 um of a cluster, 98.2% within 300 um along rows and columns | `make check-spares` |
| Floorplan rules, its own figures | the plan's | pass | `make check-layout-floorplan` |
| Hand-off views read back, a chip routed onto the abstract | no mismatch, no violation | 42 of 42, 98 pins and 12 taps reached | `make check-views` |

Other figures of the run: clock skew 0.20 ns and insertion 2.21 ns at the
slow corner, 67.0 mW in the workload (14.0 mW of it in the macros), 64.2% of
the core filled after routing, 56,628 placed cells, 3.67 m of signal wire.

The derivative's open items:

- The mutant draw catches 25 of 30 over all modules. The sign-off's rule for
  survivors that change only a RAM's idle pins gives no verdict on survivor
  6, which changes only BIST data pins of deselected or disabled ports, and
  `make BLOCK=hogfish64 check-survivor6` stands in for it there
  (runs/hogfish64_survivor6.rst). Survivors 9 and 29 are caught only by the
  probe runs, 19 changes nothing that a reader takes, and 8 changes only
  which reset offsets repeat a ring write, which the interface leaves open
  (runs/hogfish64_survivors.rst). Three attempts were made at the bar.
- With the fill counted as grounded, the worst path loses 0.169 ns, on the
  ring commit's due-time writes. The repair transition, keep-outs by the
  path's loss and the narrower clock keep-out were tried, and what limits the
  loss is the fill above and below the slow paths' nets, whose keep-out
  breaks Metal3's window margin (runs/hogfish64_fill_slew.rst,
  runs/hogfish64_fill.rst).
- The faults check plants no fault for case 6, T1 and T3, whose undoing no
  passing check sees, for the link side of the linked bit, which no run at
  the pins can ask for, nor for the layout findings R9 and D2
  (doc/design_review.rst). R7's macro hold is planted in the RTL and in a
  copy of the routed netlist, since the RTL has no chains
  (runs/macro_hold.rst).
- The 1.0 ns repair transition left a net whose extracted parasitics fell
  into two parts, with the router's check passing, and its cause was not
  found (runs/hogfish64_fill_slew.rst).

## Hogfish-SHP 133

`hogfish133` is a faster speed grade of `hogfish`: the function of release
1.1 at 44 rate groups, laid out again to close at 7.5 ns (133.3 MHz) in the
outline of release 1.x, with its pins and supply taps, so that a chip that
holds the 120 MHz block takes the grade in the same slot. Its top is
`hogfish`, its bench is release 1.1's unchanged, and its only RTL change
is its identity (`VERSION` 32'h4853_2C03, `IDCODE` 32'h1488_5001).
`RATE` and `PERIOD` count core cycles, so firmware computes them from
133.3 MHz (doc/integration.rst, Hogfish-SHP 133). Every target runs on it
with `BLOCK=hogfish133`, and `make -j2 hogfish133-signoff` rebuilds it from a
clean checkout with release 1.x's abstract beside it.

![Routed layout of hogfish133](doc/images/hogfish133_layout.png)

The picture is the routed layout of release 3.0 without the fill, drawn by
`make BLOCK=hogfish133 layout-picture`. The macro rows are those of
release 1.x.

**Status.** Release 3.0 of the grade is commit d5cc7f5, and it is not signed
off, because `make fill-timing` fails its loss limit (pending). From a fresh
clone with an empty `build/`, `make -j2 hogfish133-signoff THREADS=7
SIGNOFF_ARGS=--record` built the layout, fill and views at commit 5945910,
with release 1.x's abstract beside them, and its own steps passed but for
the fill's loss and its sign-off step, whose two failures the next commit
mends. `signoff run signoff/hogfish133.toml --release` on that build then
gave SIGNOFF PASS with 30 checks. The abstract equals release 1.x's in
outline, pins and taps, and the 1.x and 2.x builds came out of the same clone
byte for byte. `.ci/run` with an empty HOME passed 13 of 13 on d5cc7f5.
Every figure below comes from that release run or that build
([runs/release_3_0.rst](runs/release_3_0.rst)).

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Decisions under sustained full load | at least 333 per 1,000 cycles, 44.4 a microsecond | 333.3, 44.44 | sign-off `bench`, at 7.5 ns |
| Service lost per rate change | at most 6 cycles | 0 | sign-off `bench` |
| Group due to ID in the output register | at most 14 cycles | 13 | sign-off `bench` |
| Setup, slow corner, four modes | no negative slack | +0.260 ns | sign-off `slack` |
| Hold, both corners | no negative slack | +0.104 ns | sign-off `slack` |
| Setup with the fill counted as grounded | no negative slack | +0.135 ns | `make fill-timing` |
| Setup lost to the fill, endpoints under 1.5 ns | at most 0.1 ns | **0.408 ns**, 997 endpoints over 0.1 ns (pending) | `make fill-timing` |
| Lowest fill window, Metal2 to Metal5 | the fill plan's margin, 29.0% | 29.4, 29.4, 31.6, 33.7% | fill stage |
| Macro clock lead at the slow corner, routed | 0.8 to 1.0 ns | 0.898 ns (always branch) and 0.902 ns (engine branch) | `make BLOCK=hogfish133 views`, clock branches |
| Static IR drop at the workload's power | at most 1.6% | 0.44% | sign-off `ir` |
| Idle standard-cell power over full load, at 7.5 ns | at most 15% | 11.3% (4.35 of 38.45 mW) | `make power-ratio` |
| Supply current density, at 7.5 ns | under 70% of the limit | 14.9% (TopVia1) | `make current-density` |
| Utilization of the core, routed | the floorplan check's 0.60 | 0.594 | `make check-layout-floorplan` |
| Die area (release 1.x's outline) | at most 3,071,000 um2 | 3,070,226 um2 | sign-off `goals` |
| DRC with the density rules, LVS, router violations | none | 0, clean, 0 | sign-off `drc`, `lvs`, `routing` |
| Synthesized cells | at most 72,000 | 34,924 | sign-off `size` |
| Scan shift through all eight chains | every bit | 23,623 bits, no mismatch | `make test-dft` |
| MBIST started through the TAP (zero delay, 8.333 ns) | done, no fail | status 0x001 | `make test-dft` |
| Start from unknown and random contents | every run passes | netlist 12 of 12 and 5 of 5 | `make start-up-netlist` |
| Spare cells of release 1.1 | 364, each with its tie | 364 in 16 clusters | `make check-spares` |
| Abstract equal to release 1.x's | outline, pins and taps | equal | `make check-abstract` |
| Views read back | every check | 42 of 42 | `make check-views` |
| Review fixes planted back as faults | each caught | 14 of 14 | sign-off `faults` |

## Open items and known weaknesses

- Speed grade `hogfish133`: with the fill counted as grounded, 997 setup
  endpoints under 1.5 ns lose more than 0.1 ns, up to 0.408 ns, on release
  3.0's layout. Four methods were tried; a repair transition of 0.8 ns on
  every net cut the loss to 0.274 ns but took the core to 0.601, over the
  floorplan check's 0.60, with overflow left at global route
  (runs/hogfish133_first_placement.rst), and one of 1.2 ns left 0.475 ns
  at 1,061 endpoints with Metal3's window under the plan's margin. The largest single loss, and the
  grade's worst setup path, is a `nor2_1` that drives a 115 fF net of
  about 500 um in the wheel, which the repair at global route left as it was
  (runs/release_3_0.rst).
- The setup margin at the slow corner is 0.132 ns below release 1.0's. The
  worst path runs through base cells from `view_group[3]` to `commit_tail[4]`,
  whose net gained an isolating buffer and was routed again in the ECO
  (runs/eco.rst). The fill, counted as grounded, takes at most another 92 ps
  from it.
- With the fill counted as grounded, 208 setup endpoints under 1.5 ns lose
  more than 0.1 ns at the slow corner, up to 0.244 ns on the path from
  `commit_same` to the wheel's `active[13]`, so `make fill-timing` fails and
  the release is not signed off (signoff/pending). The keep-out was tried by
  slack, by size and by measured loss, and any wider keep-out breaks the
  fill plan's Metal2 window margin (runs/fill_keepout.rst). Release 1.2's fill
  lost up to 0.593 ns at 385 such endpoints, and 0.708 ns stayed on the worst
  path, against 0.665 ns now.
- The sign-off's extractor does not see the fill. `make fill-timing` and the
  views bound it, with every fill shape as a grounded wire and with none, and
  take the worse of the two at each endpoint. The floating fill itself is not
  extracted.
- Activ is 2.9 points above its density floor, because fill may not cover the
  cells of the rows. The sign-off's density rules report only windows that
  break a rule, so the window margins are the fill stage's own figures.
- Five drawn mutants survive (2, 3, 12 and 28 of the 30 over all modules, 99
  of the 20 in control logic). Survivor 2 changes terms of the last
  tournament stage that can never act, and 99 writes a link word with the
  value it already holds, so no test can see either. Survivors 3 (MBIST on one
  port of L2), 12 (wheel clock request stuck on, power only) and 28 (an extra
  profile read beside a configuration write) are caught by tests that watch
  the macros and root gates through probes (runs/survivor_tests.rst). The
  sign-off bench may not reach inside the design, so those tests run in the
  simulator's own file list by `make bench-probes`, which CI runs, and the
  sign-off draw still counts the three as survivors.
- Release 1.0 fails every four-state run. From random starts it fails only
  `rate_change`, through the slot loss that the fourth review found, since
  its compare is right for any known old group (runs/start_up.rst).
- The start-up order relies on reading `SHAPE` back. A status bit for moves
  still pending was built and removed, because no read at the pins could find
  it set.
- The timing views, read back with the kit's cell library, give 0.559 ns of
  setup in the func mode at the slow corner, against 0.664 ns with the
  platform's copy that sign-off reads, because the kit's revision counts a
  range of pin capacitance (doc/integration.rst, Timing against sign-off).
- The sign-off's `rtl` check passes with the note "not a full proof: 60 of
  20294 compare points rest on 20000 random cycles". The 60 points are the
  credit updater's two partial-product registers of the refill multiply,
  `u_engine.u_credit.partial_low` and `partial_high` (30 bits each), the
  elapsed time times the low and the high half of the rate increment. The
  project's own equivalence, `make eco-equiv`, proves the 1.1 routed netlist
  equal to the changed RTL (EQUIVALENT, 2,573 compare points at the outputs
  and macro pins, run on the build of commit 9b7bd51,
  runs/release_1_3.rst). It leaves the registers unpaired, so it covers these
  products through the credit that they reach at the macro pins, not register
  by register. Paired register by register, the checker stopped undecided on
  registers that synthesis had copied (exit 2).
- The sign-off's frozen check reports one net routed again by the fill and
  names none. The fill stage's own comparison of the two databases finds
  every wire, via and supply box identical (runs/wiring.rst).
- The one-group ring-operation rate of 249.3 per 1,000 cycles is what the
  `one_group` run offers (one packet every 8 cycles). One ring operation per
  slot, 333 per 1,000 cycles, is the design's limit, and the decision margin at
  the shortest period of 6 cycles is computed in the specification, not run.
- The sign-off power analysis charges the clock pin of each scan flop with
  the power table of its state and its default table together, which puts
  its workload power about 12 mW above the router's power of the same
  activity (runs/idle_power.rst). The idle ratio is taken from the router's
  figures.
- The SRAM macros are black boxes to LVS and DRC, as the kit's are.
- The kit's extraction rules are nominal only, so sign-off takes the slow and
  fast corners as the nominal capacitance times 1.12 and 0.88.
- The ECO stage's check that a reused base net matches the new netlist was
  seen to fail on a solver that proves every pair equal (`make test-eco`).
  Reuse follows the base netlist's own structure, so a base netlist with a
  gate changed in function is not refused. The patch copies that gate instead
  of reusing it (runs/eco.rst).

## Tools

The project's sign-off is the `signoff` command, which must be on the PATH.
Only its SIGNOFF PASS is a sign-off. Synthesis, placement and routing,
simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the
step each one runs. OpenROAD draws the pictures and reads the views back,
KLayout streams and checks the GDS, Verilator builds the testbench,
ImageMagick reduces the picture and `patch` applies the ECO's patches. The
IHP SG13G2 kit is read from `$PDK_ROOT` and the platform's LEF files from
`$FLOW_HOME`. Nothing of either is copied into the repository.

## Building and checking

`build/` holds every result, and each stage is redone only when the content of
its inputs changes. To build an earlier release as it was released, check out
its commit in a fresh clone and run the same targets with an empty `build/`,
for example `git clone <repository> hogfish-1.0 && cd hogfish-1.0 && git
checkout e3f9e33` for release 1.0.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the sign-off command's function checks (bench, coverage, mutants) on the ECO's sources, the testbench with its probes, the start-up runs on the RTL and their bad cases, the 1.0 flow through placement with its gates, the floorplan check, equivalence of the placed netlist and the early sign-off; then the derivative's function checks, probe runs and start-up runs, the identity check on both blocks and the spare check on bad layouts |
| `make final` | Release 1.0: synthesis, floorplan on the frozen outline, placement with scan, clock trees with the shift-mode hold repair, routing, final DEF, netlist and GDS |
| `make eco-sources` | The ECO's copy of the RTL and testbench in `build/eco/src`, from `rtl/`, `tb/` and the patches in `eco/` |
| `make eco-final` | Release 1.1: synthesis of the ECO's RTL, the changed cones, the ECO on the routed 1.0 database with the spare cells, final DEF, netlist and GDS |
| `make eco-frozen` | Release 1.1's frozen section, against the 1.0 database, from the cells that the ECO removed (written to `build/eco/route/frozen_1_1.toml`) |
| `make fill` | Density fill on the ECO's routed database in up to three passes, each keeping fill further off the nets that the last fill slowed; the filled database, DEF and GDS in `build/eco/fill`, and each layer's share in `fill.json`. Stops if any net's wiring differs from the routed database's |
| `make test-wiring` | The fill stage's wiring comparison on the filled database written back unchanged and with one signal segment and one supply stripe moved, each of which it must name |
| `make fill-extract` | Parasitics of the filled layout at the slow, typical and fast corners, with the fill as grounded wires and without it, in `build/eco/fill_extract` |
| `make fill-timing` | Every mode at the three corners with both, endpoint by endpoint, against the sign-off's figures without fill: fails on a setup loss over 0.1 ns under 1.5 ns of slack and on any negative slack, hold at the worse bound, and splits each setup loss into launch clock, capture clock and data |
| `make test-fill-timing` | The fill extraction, timing and summary on 19 bad inputs, each of which they must refuse |
| `make views` | Hand-off views of the filled layout in `build/eco/views`: GDS, LEF, Liberty at the worse of the two fill bounds and SPEF with and without the fill at the slow, typical and fast corners, netlist, SDC of every mode, scan chain definitions, fill shares |
| `make check-views` | Reads every view back as chip integration would, times every mode at every corner, holds every endpoint's hold to the worse fill bound, and routes a chip onto the abstract (doc/integration.rst) |
| `make test-check-views` | The read-back on bad views, each of which it must refuse |
| `make signoff` | The three layouts and the views from a clean checkout, the whole sign-off and every check of the project's own |
| `make start-up-rtl`, `start-up-netlist`, `start-up-v1.0` | The testbench from unknown and from random contents on the ECO's RTL, on its netlist, and on release 1.0 |
| `make tap-mbist-netlist` | `tap_mbist` alone from unknown contents on the released netlist, with the mismatches of its read-back after scan mode |
| `make test-macro-hold` | The same run on the released netlist and on a copy whose macros are held only while `test_mode` is set, where the read-back must fail (R7) |
| `make bench-probes` | Every testbench run with the probes that the sign-off bench may not carry |
| `make BLOCK=hogfish64 check-survivor6` | The derivative against its mutant 6 at every macro pin and output over the sign-off's runs, where only pins of an idle port may differ |
| `make BLOCK=hogfish64 test-survivor6-check` | The same check on mutants 29 and 13 and on bad dumps, each of which it must fail or refuse |
| `make test-dft` | Scan chain definitions and rules, scan shift, MBIST through the TAP, reset from X |
| `make power-ratio current-density` | Idle power ratio and supply current density on the routed layout |
| `make BLOCK=hogfish64 check-spares` | The derivative's spare cells against their plan: cells, tie cells, open outputs and the reach of every cluster on the routed layout; `make test-spare-check` runs the check on bad layouts, and `make BLOCK=hogfish64 test-spare-stage` the spare stage on bad plans |
| `make BLOCK=hogfish64 place-modes` | The derivative's placement timed in every mode, with the worst paths into the tournament and the descriptor address |
| `make identity-1x` | The derivative's bench on the 1.1 RTL of `hogfish`, which must read its own `VERSION` and `IDCODE` |
| `make hogfish64-signoff` | Hogfish-SHP 64: its layout and fill from a clean checkout, the sign-off on `signoff/hogfish64.toml` and its own checks. The fill, fill timing, power and floorplan targets above run on it with `BLOCK=hogfish64` and write under `build/hogfish64` |

The hand-off views are not kept in the repository. Build them from the
released commit with `make views`, and read them back with `make check-views`.

## Documents

- [Specification](doc/specification.rst): the engine, its rules and modes, clocking, floorplan and power.
- [Engine pipeline](doc/pipeline.rst): the three-cycle slot, the reservation table of every macro port, the ring operations, the credit pipeline and the latency.
- [Interface](doc/interface.rst): ports, protocols, register ring, register map, start-up order, time base, TAP and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the findings of four reviews, their fixes and the runs and faults that cover them.
- [Integration notes](doc/integration.rst): pin map, abstract, supplies, budgets, clocks, reset and bring-up, scan and MBIST sequences and spare cells for the chip team.
- [Density fill](doc/fill.rst): the fill plan, each layer's target and share, and where no fill goes.
- [Spare cells](doc/spares.rst): the plan of the spare cells and how a metal-only fix uses them and treats the fill.
- [Release notes](doc/release.rst): release 2.0 of the derivative and release 1.3 of `hogfish`, what changed, their sign-off, views and open items.
- [Run records](runs/): one table of the runs and a short record of each decisive one.
