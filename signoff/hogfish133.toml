# Hogfish-SHP 133 sign-off configuration
include = "signoff/hogfish133.limits.toml"
design = "hogfish133/design.json"
patience = 4

[files]
synth = "build/hogfish133/phys/synth/synth.v"
def = "build/hogfish133/fill/final.def"
gds = "build/hogfish133/fill/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hogfish133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hogfish133_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hogfish133_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hogfish133_mbist.sdc"]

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
from = ["u_ring_cross.request", "u_ring_cross.acknowledge", "u_ring_cross.busy", "u_ring_cross.ready", "u_tap.mbist_start", "u_tap.tap_reset", "u_mbist.done", "u_mbist.fail", "u_mbist.fail_macro"]
reason = "levels of the ring handshake and the MBIST start, abort and status, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cross.held_address", "u_ring_cross.held_wdata", "u_ring_cross.held_write", "u_ring_cross.rdata"]
reason = "request and answer words are held stable while the four-phase handshake is open, and are loaded only under the synchronized request or acknowledge"

# Resets in service and MBIST
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.released", "u_bist_reset.meta", "u_bist_reset.released", "u_ring_reset.meta", "u_ring_reset.released"]
reason = "asserted at any time, released through the two-stage reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset.meta", "u_tap_reset.released"]
reason = "asserted at any time, released through the TAP's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["u_tap.mbist_session", "u_tap.mbist_start", "u_tap.scan_ring"]
reason = "the test holds assert the core and ring reset synchronizers asynchronously and are released through them"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
to = ["u_tap.mbist_session", "u_tap.u_scan_core.stored", "u_tap.scan_ring", "u_tap.mbist_start"]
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
from = ["u_ring_node.*"]
to = ["scan_out"]
reason = "the last element of chain 7 drives scan_out, which carries data only in shift mode with both scan clocks from one tester source"

# Power: the sustained workload, fed at the six TopMetal2 taps of each rail,
# three on the north edge and three on the south edge
[power]
workload = "test=workload,period_ns=7.5"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal2", 313.4, 1551.34], ["TopMetal2", 940.1, 1551.34], ["TopMetal2", 1566.7, 1551.34],
               ["TopMetal2", 313.4, 39.34], ["TopMetal2", 940.1, 39.34], ["TopMetal2", 1566.7, 39.34]]
sources.VSS = [["TopMetal2", 313.4, 1618.94], ["TopMetal2", 940.1, 1618.94], ["TopMetal2", 1566.7, 1618.94],
               ["TopMetal2", 313.4, 31.34], ["TopMetal2", 940.1, 31.34], ["TopMetal2", 1566.7, 31.34]]

# Design review fixes that the grade carries, each undone by one patch and caught
# by the run named. The patch changes the grade's copy of the RTL, which make
# BLOCK=hogfish133 hogfish133-sources writes; scripts/faults133.sh writes the
# patches from those of release 1.1
[[fault]]
patch = "tests/cases/faults133/ring_view_forward.patch"
fails = "bench:run/test=ring_hazards,period_ns=7.5"

[[fault]]
patch = "tests/cases/faults133/credit_bypass.patch"
fails = "bench:run/test=ring_hazards,period_ns=7.5"

[[fault]]
patch = "tests/cases/faults133/timestamp_forward.patch"
fails = "bench:run/test=ring_hazards,period_ns=7.5"

[[fault]]
patch = "tests/cases/faults133/due_clamp.patch"
fails = "bench:run/test=backpressure,period_ns=7.5"

[[fault]]
patch = "tests/cases/faults133/grant_outstanding.patch"
fails = "bench:run/test=backpressure,period_ns=7.5"

[[fault]]
patch = "tests/cases/faults133/dequeue_clamp.patch"
fails = "bench:run/test=resets,period_ns=7.5"

[[fault]]
patch = "tests/cases/faults133/enable_ahead.patch"
fails = "bench:run/test=latency,period_ns=7.5"

[[fault]]
patch = "tests/cases/faults133/emptied_exclusion.patch"
fails = "bench:run/test=ring_hazards,period_ns=7.5"

[[fault]]
patch = "tests/cases/faults133/link_word_forward.patch"
fails = "bench:run/test=ring_hazards,period_ns=7.5"

[[fault]]
patch = "tests/cases/faults133/next_link_forward.patch"
fails = "bench:run/test=ring_hazards,period_ns=7.5"

[[fault]]
patch = "tests/cases/faults133/tail_cancel.patch"
fails = "bench:run/test=ring_hazards,period_ns=7.5"

[[fault]]
patch = "tests/cases/faults133/start_up_compare.patch"
command = "make BLOCK=hogfish133 start-up-rtl START_UP_MODES=four-state START_UP_JOBS=3 SIM_THREADS=1"
says = "Start-up: FAIL"

[[fault]]
patch = "tests/cases/faults133/second_half_block.patch"
fails = "bench:run/test=rate_change,period_ns=7.5"

# The RTL has no scan chains, so no RTL run sees the macro hold undone. Its
# fault also takes the hold out of a copy of the routed netlist, as the patched
# RTL would build it, and runs tap_mbist there
[[fault]]
patch = "tests/cases/faults133/macro_hold.patch"
build = "python3 scripts/macro_hold_undo.py build/hogfish133/phys/final/final.v -o build/hogfish133/phys/final/final.v"
needs = ["build/hogfish133/phys/final/final.v"]
command = "make BLOCK=hogfish133 tap-mbist-netlist SIM_THREADS=1"
says = "read back after scan mode in"
