# Hogfish-SHP 64 sign-off configuration
include = "signoff/hogfish64.limits.toml"
design = "hogfish64/design.json"
patience = 4

[files]
synth = "build/hogfish64/phys/synth/synth.v"
def = "build/hogfish64/fill/final.def"
gds = "build/hogfish64/fill/final.gds"

# The fill is added to the routed database, which it must leave as it is
[frozen]
start = "build/hogfish64/phys/final/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "release 2.1 adds density fill to the routed database of release 2.0 and changes nothing else"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hogfish64_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hogfish64_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hogfish64_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hogfish64_mbist.sdc"]

# Macros from the kit
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is inserted in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and stitched by placement"

# Scan pins outside shift mode carry the notification interface's budget, since
# the tester drives them from the same side as the buffer manager
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a chain segment for half a cycle where the chain changes clock or root branch"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_cross.request", "u_core.u_ring_cross.acknowledge", "u_core.u_ring_cross.busy", "u_core.u_ring_cross.ready", "u_core.u_tap.mbist_start", "u_core.u_tap.tap_reset", "u_core.u_mbist.done", "u_core.u_mbist.fail", "u_core.u_mbist.fail_macro"]
reason = "levels of the ring handshake and the MBIST start, abort and status, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_cross.held_address", "u_core.u_ring_cross.held_wdata", "u_core.u_ring_cross.held_write", "u_core.u_ring_cross.rdata"]
reason = "request and answer words are held stable while the four-phase handshake is open, and are loaded only under the synchronized request or acknowledge"

# Resets in service and MBIST
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
to = ["u_core.u_core_reset.meta", "u_core.u_core_reset.released", "u_core.u_bist_reset.meta", "u_core.u_bist_reset.released", "u_core.u_ring_reset.meta", "u_core.u_ring_reset.released"]
reason = "asserted at any time, released through the two-stage reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_core.u_tap_reset.meta", "u_core.u_tap_reset.released"]
reason = "asserted at any time, released through the TAP's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["u_core.u_tap.mbist_session", "u_core.u_tap.mbist_start", "u_core.u_tap.scan_ring"]
reason = "the test holds assert the core and ring reset synchronizers asynchronously and are released through them"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
to = ["u_core.u_tap.mbist_session", "u_core.u_tap.u_scan_core.stored", "u_core.u_tap.scan_ring", "u_core.u_tap.mbist_start"]
reason = "the reset pins clear the TAP's hold flops and MBIST start level asynchronously; outside Update-IR of a test instruction each of them holds its own value or loads 0, so its input equals the cleared value when the pin is released and no metastable state can follow"

# Resets in the scan modes
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "ring_rst_n"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives each domain reset straight from its pin"

# Scan output
[[crossing]]
scheme = "other"
from = ["u_core.u_ring_node.*"]
to = ["scan_out"]
reason = "the last element of chain 7 drives scan_out, which carries data only in shift mode with both scan clocks from one tester source"

# Power: the sustained workload, fed at the six TopMetal2 taps of each rail,
# three on the north edge and three on the south edge
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal2", 313.4, 1702.54], ["TopMetal2", 940.1, 1702.54], ["TopMetal2", 1566.7, 1702.54],
               ["TopMetal2", 313.4, 39.34], ["TopMetal2", 940.1, 39.34], ["TopMetal2", 1566.7, 39.34]]
sources.VSS = [["TopMetal2", 313.4, 1694.54], ["TopMetal2", 940.1, 1694.54], ["TopMetal2", 1566.7, 1694.54],
               ["TopMetal2", 313.4, 31.34], ["TopMetal2", 940.1, 31.34], ["TopMetal2", 1566.7, 31.34]]

# Design review fixes that the derivative carries, each undone by one patch and
# caught by the run named. A patch of rtl/, eco/ or hogfish64/ is planted where
# the fix lives and the derivative's sources are made again. Where the later
# patches keep the fix's lines as their context, the patch changes the copy in
# build/hogfish64/src instead
[[fault]]
patch = "tests/cases/faults64/ring_view_forward.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults64/credit_bypass.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults64/timestamp_forward.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults64/ring_op_rate.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=one_group"

[[fault]]
patch = "tests/cases/faults64/due_clamp.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/faults64/activation_due.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=wrap"

[[fault]]
patch = "tests/cases/faults64/linked_relink.patch"
fails = "bench:run/test=rate_change"

[[fault]]
patch = "tests/cases/faults64/linked_unlink.patch"
fails = "bench:run/test=rate_change"

[[fault]]
patch = "tests/cases/faults64/enable_ahead.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/cases/faults64/mbist_hold.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=tap_mbist"

[[fault]]
patch = "tests/cases/faults64/dequeue_clamp.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults64/tdo_falling.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=tap_mbist"

[[fault]]
patch = "tests/cases/faults64/grant_outstanding.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/faults64/link_word_forward.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults64/next_link_forward.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults64/tail_cancel.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults64/rotation_check.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/faults64/emptied_exclusion.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults64/emptied_exclusion_last.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults64/start_up_compare.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
command = "make BLOCK=hogfish64 start-up-rtl START_UP_MODES=four-state START_UP_JOBS=3 SIM_THREADS=1"
says = "Start-up: FAIL"

[[fault]]
patch = "tests/cases/faults64/second_half_block.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=rate_change"

[[fault]]
patch = "tests/cases/faults64/start_up_sources.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
command = "make BLOCK=hogfish64 start-up-rtl START_UP_MODES=four-state START_UP_JOBS=3 SIM_THREADS=1"
says = "Start-up: FAIL"

[[fault]]
patch = "tests/cases/faults64/identity_version.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=ring_config"

[[fault]]
patch = "tests/cases/faults64/identity_idcode.patch"
build = "make BLOCK=hogfish64 hogfish64-sources"
fails = "bench:run/test=ring_config"

# The RTL has no scan chains, so no RTL run sees the macro hold undone. Its
# fault also takes the hold out of a copy of the routed netlist, as the patched
# RTL would build it, and runs tap_mbist there
[[fault]]
patch = "tests/cases/faults64/macro_hold.patch"
build = "make BLOCK=hogfish64 hogfish64-sources && python3 scripts/macro_hold_undo.py build/hogfish64/phys/final/final.v --prefix u_core. -o build/hogfish64/phys/final/final.v"
needs = ["build/hogfish64/phys/final/final.v"]
command = "make BLOCK=hogfish64 tap-mbist-netlist SIM_THREADS=1"
says = "read back after scan mode in"
