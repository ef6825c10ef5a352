run,rtl,stage,groups,instances,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization,record
synth-1,lateness compare,synthesis,64,37700,-1.147,-336.8,,,,592424,0.520,first_synthesis.rst
synth-2,lateness compare,synthesis,32,27712,,,,,,,,first_synthesis.rst
synth-3,lateness compare,synthesis,48,32748,,,,,,,,first_synthesis.rst
floorplan-1,lateness compare,floorplan,64,37700,,,,,,592656,0.520,power_grid.rst
place-1,lateness compare,placement,64,43869,-0.300,-6.86,-0.252,,,724573,0.562,first_placement.rst
cts-1,lateness compare,clock tree,64,,0.179,0.00,0.050,,,773471,0.577,first_placement.rst
place-2,due compare,placement,64,,0.124,0.00,-0.255,,,,,first_placement.rst
synth-4,due compare with winner due,synthesis,64,36552,-1.380,-425.6,,,,581013,0.520,first_synthesis.rst
synth-5,due compare with winner due,synthesis,32,26091,,,,,,,,first_synthesis.rst
synth-6,due compare with winner due,synthesis,40,28141,,,,,,,,first_synthesis.rst
synth-7,due compare with winner due,synthesis,48,30058,,,,,,,,first_synthesis.rst
synth-8,due compare with winner due,synthesis,56,31962,,,,,,,,first_synthesis.rst
place-3,due compare with winner due,placement,64,,-0.935,-158.72,-0.268,,,722969,0.565,first_placement.rst
cts-3,due compare with winner due,clock tree,64,,0.281,0.00,0.050,,,763828,0.578,first_placement.rst
place-region,due compare with winner due,placement,64,,-7.051,-1614.52,-0.235,0.098,,,0.553,wheel_region.rst
eco-1,due compare with winner due,placement ECO,64,,-0.504,-56.26,,,,,,first_placement.rst
place-4,due compare with winner due,placement,64,,-3.874,-3.87,-0.254,,,,,placement_repair.rst
place-5,due compare with winner due,placement (repair after legalizing),64,,0.000,0.00,-0.254,,,,0.565,placement_repair.rst
place-5s2,due compare with winner due,placement seed 2,64,,-0.895,-2.63,-0.266,,,,,placement_repair.rst
place-5s3,due compare with winner due,placement seed 3,64,,-1.270,-53.09,-0.255,,,,,placement_repair.rst
place-5s4,due compare with winner due,placement seed 4,64,,-0.661,-22.10,-0.284,,,,,placement_repair.rst
cts-5,due compare with winner due,clock tree,64,,0.302,0.00,0.051,,,,,placement_repair.rst
place-6,winner off the descriptor data (15:24),placement before setup repair,64,36956,-2.449,-14.28,,,,,,placement_setup_repair.rst
place-7,winner off the descriptor data (15:24),placement with setup repair,64,36956,0.527,0.00,-0.268,,,,,placement_setup_repair.rst
place-7s2,winner off the descriptor data (15:24),placement with setup repair seed 2,64,,0.498,0.00,,,,,,placement_setup_repair.rst
place-7s3,winner off the descriptor data (15:24),placement with setup repair seed 3,64,,0.422,0.00,,,,,,placement_setup_repair.rst
place-7s4,winner off the descriptor data (15:24),placement with setup repair seed 4,64,,0.494,0.00,,,,,,placement_setup_repair.rst
place-7s5,winner off the descriptor data (15:24),placement with setup repair seed 5,64,,0.500,0.00,,,,,,placement_setup_repair.rst
cts-7,winner off the descriptor data (15:28),clock tree from the centre with SRAM offset 0.9 ns,64,39992,1.294,0.00,0.101,,,,,clock_tree.rst
grt-7,winner off the descriptor data (15:28),global route with D bottom-aligned,64,,-0.501,-0.50,0.100,11207,,,,routing.rst
grt-7a,winner off the descriptor data (15:28),global route with D top-aligned,64,,0.299,0.00,0.102,17544,,,,routing.rst
grt-7b,winner off the descriptor data (15:28),global route with a soft blockage over the spine gap,64,,-2.622,-78.97,0.100,11630,,,,routing.rst
grt-7c,winner off the descriptor data (15:28),global route with reserve 0.2 and 0.1,64,,-0.741,-120.06,0.102,3243,,,,routing.rst
place-8,grant rule and short winner paths (15:41),placement with setup repair,44,31893,0.536,0.00,-0.249,,,,,placement_setup_repair.rst
place-8s2,grant rule and short winner paths (15:41),placement with setup repair seed 2,44,,0.463,0.00,,,,,,placement_setup_repair.rst
place-8s3,grant rule and short winner paths (15:41),placement with setup repair seed 3,44,,0.540,0.00,,,,,,placement_setup_repair.rst
place-8s4,grant rule and short winner paths (15:41),placement with setup repair seed 4,44,,0.549,0.00,,,,,,placement_setup_repair.rst
cts-8,grant rule and short winner paths (15:41),clock tree,44,,1.274,0.00,0.100,,,,,clock_tree.rst
grt-8,grant rule and short winner paths (15:41),global route with incremental repair,44,,0.834,0.00,0.100,7,,,,routing.rst
route-8,grant rule and short winner paths (15:41),detailed route with repair on routed wires,44,,0.628,0.00,0.100,7,0,,0.57,routing.rst
route-9,grant rule and short winner paths (15:41),ring clock delayed to the core tree and scan_en buffered,44,,1.231,0.00,0.101,7,0,,0.56,routing.rst
route-10,grant rule and short winner paths (15:41),constant nets on tie cells and 25% margins at global routes,44,,1.289,0.00,0.100,16,0,683060,0.58,routing.rst
signoff-10,grant rule and short winner paths (15:41),sign-off timing group on route-10,44,,0.772,,0.079,,,,,routing.rst
signoff-1,44 groups (b5cb739),whole sign-off on route-10,44,31883,0.772,0.00,0.079,,0,683062,0.634,signoff_first.rst
signoff-2,MBIST start dropped on rst_n (9a3eb65),whole sign-off stopped at DRC,44,,,,,,,,,signoff_second.rst
signoff-3,macros held after scan and kit reset bypass (e809364),whole sign-off,44,32057,0.783,0.00,0.084,,0,686418,0.635,signoff_third.rst
signoff-4,bench with trst_n alone (e15cc9b),whole sign-off,44,32057,0.783,0.00,0.084,,0,686418,0.635,signoff_fourth.rst
place-11,ring heads in flops (bc4924a),placement with setup repair on the frozen outline,44,34166,0.542,0.00,-0.256,,,,0.530,one_group.rst
route-11,ring heads in flops (bc4924a),detailed route,44,,0.877,0.00,0.101,,0,,,closure_timing.rst
signoff-11,ring heads in flops (bc4924a),sign-off slack and limits on route-11,44,,0.976,,0.020,,,,,closure_timing.rst
route-12,ring heads in flops (bc4924a),shift mode hold repair and slow-corner load margin,44,,1.007,0.00,0.100,,0,,,closure_timing.rst
route-13,due-time registers (ccae1c4),detailed route,44,34961,0.524,0.00,0.100,,0,,,closure_timing.rst
route-14,due-time group copy (97394f9),detailed route,44,34983,0.901,0.00,0.100,,0,,,closure_timing.rst
signoff-5,due-time group copy (97394f9),whole sign-off on route-14 with the old bench and record,44,34973,0.888,0.00,0.098,,0,729583,0.651,closure_timing.rst
release-0,release candidate (715bef4),make signoff from a fresh clone with the record renewed,44,34973,0.888,0.00,0.098,,0,729583,0.651,release.rst
release-1,release candidate (5994885),make signoff from a fresh clone and the release bars,44,34973,0.888,0.00,0.098,,0,729583,0.651,release.rst
release-2,release 1.0 with the probe runs in CI (e3f9e33),make signoff from a fresh clone and the release bars,44,34973,0.888,0.00,0.098,,0,729583,0.651,release.rst
eco-1,1.1 compare at the commit (eb4474b),ECO route stage,44,,0.186,0.00,0.101,,0,,,eco.rst
eco-2,1.1 compare registered at the view (d01e396),ECO route stage,44,,-0.353,-0.35,0.101,,0,,,eco.rst
eco-3,1.1 without the status bit (69b710e),ECO route stage with free-site placement,44,,0.942,0.00,0.100,,0,,,eco.rst
signoff-11,1.1 candidate (37243f2),make signoff from a fresh clone with the record renewed,44,35032,0.756,0.00,0.098,,0,745718,0.657,eco.rst
release-11,release 1.1 (f263d37),make signoff from a fresh clone and the release bars,44,35032,0.756,0.00,0.098,,0,745718,0.657,release_1_1.rst
views-11,abstract opened at every pin (1766ead),views read back with a chip routed onto the abstract,44,,0.579,,0.254,,0,,,views_1_1.rst
density-1-1,release 1.1 layout (797bbcd),density rules on the 1.1 GDS,44,35032,,,,,63,745718,0.657,density_1_1.rst
fill-1,fill in the GDS alone (working tree of 797bbcd),DRC with density and LVS on the filled GDS,44,35032,,,,,0,745718,0.657,fill.rst
fill-2,fill in the database with the slack keep-out (working tree of 797bbcd),sign-off on the filled layout,44,35032,0.756,0.00,0.098,,909,745718,0.657,fill.rst
fill-timing-1,fill at the rules' distance from every wire (working tree of 797bbcd),timing with grounded fill,44,35032,0.376,0.00,,,,745718,0.657,fill_timing.rst
release-12a,release candidate (f796980),make signoff from a fresh clone,44,35032,0.756,0.00,0.098,,0,745718,0.657,release_1_2.rst
fill-timing-12,release 1.2 (25bc83d),timing with grounded fill from the release run,44,35032,0.708,0.00,0.103,,,745718,0.657,fill_timing.rst
release-12,release 1.2 (25bc83d),make signoff from a fresh clone and the release bars,44,35032,0.756,0.00,0.098,,0,745718,0.657,release_1_2.rst
wiring-1,release 1.2 (working tree of 796eb6d),wiring comparison of the routed and filled databases,,,,,,,,,,wiring.rst
fill-timing-12e,release 1.2 (25bc83d),per-endpoint timing with grounded fill at three corners (385 endpoints lose over 0.1 ns),44,35032,0.708,0.00,0.098,,,745718,0.657,fill_timing.rst
keepout-a,release 1.1 layout (working tree before d6ccf67),fill plan with every net under 1.5 ns at 2.0 and 0.5 um; func timed with grounded fill (largest loss 0.269 ns; Metal2 window 28.7%),44,35032,0.710,0.00,,,,745718,0.657,fill_keepout.rst
keepout-b,release 1.1 layout (working tree before d6ccf67),fill plan with nets of 30 fF or more wide; func timed with grounded fill (largest loss 0.200 ns; Metal2 window 26.4%),44,35032,0.750,0.00,,,,745718,0.657,fill_keepout.rst
keepout-c,release 1.1 layout (f75f283),make fill: every net of a path losing 0.04 ns widened (largest loss 0.173 ns; Metal2 window 23.4%),44,35032,0.718,0.00,,,,745718,0.657,fill_keepout.rst
keepout-d,release 1.1 layout (working tree of f75f283),make fill and fill-timing: nets grown 10% widened (largest loss 0.268 ns; Metal2 window 28.4%),44,35032,0.661,0.00,0.098,,,745718,0.657,fill_keepout.rst
keepout-13,release 1.1 layout (aeee6e0),make fill and fill-timing: widened nets kept (largest loss 0.244 ns; Metal2 window 29.8%),44,35032,0.665,0.00,0.098,,,745718,0.657,fill_keepout.rst
release-13w,release 1.3 candidate (aeee6e0),make signoff on the working build (fill-timing fails its loss limit; integration tables stale),44,35032,0.756,0.00,0.098,,0,745718,0.657,release_1_3.rst
release-13,release 1.3 (9b7bd51),make signoff from a fresh clone and the release bars (fill-timing fails its loss limit),44,35032,0.756,0.00,0.098,,0,745718,0.657,release_1_3.rst
split-13,release 1.3 build,fill timing with the setup loss split (208 endpoints over 0.1 ns; active[13] 0.244 ns: launch +0.061 capture -0.051 data +0.234),44,35032,0.665,0.00,0.098,,,745718,0.657,fill_split.rst
clockwide-11,release 1.1 layout (release 1.3 build),make fill and fill-timing with every clock net wide (largest loss 0.253 ns; 224 endpoints over 0.1 ns; Metal2 window 28.9%),44,35032,0.680,0.00,0.098,,,745718,0.657,fill_split.rst
fill64-1,hogfish64 first layout (final key 164c9fc0bcb539a5),make fill and fill-timing with every clock net wide (largest loss 0.210 ns; 61 endpoints over 0.1 ns; Metal3 window 28.9%),64,,0.917,0.00,0.103,,,,,fill_split.rst
fill64-1-off,hogfish64 first layout (final key 164c9fc0bcb539a5),make fill and fill-timing with FILL_CLOCK_WIDE=0 (largest loss 0.284 ns; 56 endpoints over 0.1 ns; Metal3 window 31.1%),64,,0.910,0.00,0.103,,,,,fill_split.rst
h64-synth-1,hogfish64 from the 1.1 sources (755fa96),synthesis,64,41919,-1.586,-174.15,,,,647615,0.520,hogfish64_first_pass.rst
h64-place-1,hogfish64 lower band 0.50 (working tree of 755fa96),placement,64,51791,0.474,0.00,-0.243,,,,,hogfish64_first_pass.rst
h64-place-2,hogfish64 lower band 0.65 (184ba54),placement,64,51512,0.532,0.00,-0.253,,,,,hogfish64_first_pass.rst
h64-grt-1,hogfish64 lower band 0.50 (working tree of 755fa96),global route,64,,-0.985,-0.99,0.097,1949,,,,hogfish64_first_pass.rst
h64-grt-2,hogfish64 lower band 0.60 (working tree of 755fa96),global route,64,,1.264,0.00,0.100,16,,,,hogfish64_first_pass.rst
h64-grt-3,hogfish64 lower band 0.65 (184ba54),global route,64,,1.267,0.00,0.101,1,,,,hogfish64_first_pass.rst
h64-grt-4,hogfish64 lower band 0.70 (working tree of 755fa96),global route,64,,1.235,0.00,0.085,1,,,,hogfish64_first_pass.rst
h64-route-1,hogfish64 lower band 0.65 (184ba54),detailed route,64,53427,1.198,0.00,0.101,,0,,,hogfish64_first_pass.rst
h64-signoff-1,hogfish64 first pass (f93f34a),whole sign-off on h64-route-1 with fill (mutants 22 of 30),64,41909,1.039,0.00,0.103,,0,839254,0.632,hogfish64_first_pass.rst
h64-signoff-2,hogfish64 first pass (44f0710),whole sign-off with the record (mutants 24 of 30),64,41909,1.039,0.00,0.103,,0,839254,0.632,hogfish64_first_pass.rst
h64-signoff-3,hogfish64 first pass (8cb3594),make hogfish64-signoff from a clean clone (mutants 24 of 30 pending; fill-timing fails),64,41909,1.039,0.00,0.103,,0,839254,0.632,hogfish64_first_pass.rst
signoff-1x-64,release 1.3 layout rebuilt at 65b16ec (cff1581),make signoff on the clean 1.x build (fill-timing fails its pending limit),44,35032,0.756,0.00,0.098,,0,745718,0.657,hogfish64_first_pass.rst
h64-spares-place,hogfish64 with 444 spare cells (8096ac7),placement,64,52400,0.532,0.00,-0.253,,,,,hogfish64_spares.rst
h64-spares-route,hogfish64 with 444 spare cells (8096ac7),detailed route,64,54405,1.238,0.00,0.101,,0,,,hogfish64_spares.rst
h64-spares-signoff,hogfish64 with 444 spare cells (8096ac7),sign-off --only slack electrical structure equiv placement routing lvs on the filled layout (all passed),64,41909,1.263,0.00,0.105,,,847421,0.635,hogfish64_spares.rst
fill64-2,hogfish64 with 444 spare cells (8096ac7),make fill and fill-timing (largest loss 0.363 ns; 44 endpoints over 0.1 ns; Metal3 window 28.3%),64,,0.943,0.00,0.105,,,,,hogfish64_spares.rst
h64-mutants-1,hogfish64 survivor tests (5dca6c2),sign-off design bench and mutants (mutants 25 of 30; 13 now caught),64,,,,,,,,,hogfish64_survivors.rst
h64-route-band50,hogfish64 lower band 0.50 (scratch of b5d83e6),detailed route,64,,0.585,0.00,0.101,,0,,,hogfish64_faults.rst
h64-faults-1,hogfish64 review faults (c4e7481),sign-off faults check (23 of 23 caught in 960 s),64,,,,,,,,,hogfish64_faults.rst
h64-slew-10,hogfish64 with spares and a 1.0 ns repair transition (2a236ca),fill extraction (net _30023_ partly annotated; sign-off parasitics failed),64,,1.305,0.00,0.093,,0,,,hogfish64_fill_slew.rst
h64-slew-08,hogfish64 with spares and a 0.8 ns repair transition,make fill and fill-timing (largest loss 0.165 ns; 25 endpoints over 0.1 ns; Metal3 window 29.0%),64,,1.292,0.00,0.099,,0,,,hogfish64_fill_slew.rst
h64-fill-e1,hogfish64 first layout with the fill stage of run E (not released),make fill and fill-timing with the clock and path keep-outs (58 endpoints over 0.1 ns; largest 0.202 ns; Metal3 window 29.2%),64,41909,0.929,0.00,0.103,,0,,,hogfish64_fill.rst
h64-fill-e2,hogfish64 release 2.0 layout with the fill stage of run E (not released),make fill and fill-timing (largest loss 0.169 ns; 25 endpoints over 0.1 ns; Metal3 window 29.25%),64,,1.204,0.00,0.099,,0,,,hogfish64_fill.rst
h64-release-2.0,hogfish64 release 2.0 (c9aa9b2; records at 1e25c34),make hogfish64-signoff from a clean clone then --record and --release (mutants 25 of 30 open; fill-timing fails 0.165 ns),64,41909,1.292,0.00,0.099,,0,869118,0.642,release_2_0.rst
h64-release-2.1,hogfish64 release 2.1 (76392be),make hogfish64-signoff from a clean clone then --release (mutants 25 of 30 open with a tool reason; fill-timing fails 0.169 ns; Metal3 window 29.25%),64,41909,1.292,0.00,0.099,,0,869118,0.642,release_2_1.rst
h133-route-1,hogfish133 first layout (c34f027),detailed route and the sign-off's timing on the routed layout (setup +0.047 ns at sign-off against +0.318 ns in the router),44,34934,0.047,0.00,0.102,29,0,739161,0.594,hogfish133_first_placement.rst
h133-fill-3pass,hogfish133 first layout with the derivative's three fill passes,fill-timing (setup -0.043 ns with fill; largest loss 0.205 ns; Metal4 window 24.2% under the rule),44,,0.047,0.00,0.098,,,,,hogfish133_first_placement.rst
h133-first-pass,hogfish133 with the setup repair to 0.8 ns at global route (d4d9faf),make -j2 hogfish133-signoff from a clean clone (SIGNOFF FAIL on faults and record; fill-timing -0.021 ns and 0.571 ns; 84 pins off release 1.x's),44,34924,0.177,0.00,0.101,28,0,740560,0.595,hogfish133_first_pass.rst
h133-slew-08,hogfish133 trial with a repair transition of 0.8 ns on every net (not released),sign-off slack and fill-timing (+0.502 ns with fill; largest loss 0.274 ns; utilization over 0.60),44,,0.491,0.00,0.102,52,,759091,0.601,hogfish133_first_placement.rst
h133-release-3.0,hogfish133 release 3.0 (layout 5945910; --release at 1fbb9f8),make -j2 hogfish133-signoff and signoff --release from a clean clone (SIGNOFF PASS; fill-timing +0.135 ns with fill and 0.4075 ns of loss pending),44,34924,0.260,0.00,0.104,0,0,739241,0.594,release_3_0.rst
h133-slew-12,hogfish133 trial with a repair transition of 1.2 ns on every net after release 3.0 (not taken),fill-timing on the fill stage timer (+0.517 ns without fill; +0.151 ns with fill; largest loss 0.475 ns at 1061 endpoints; Metal3 window 28.7%),44,,0.517,0.00,0.100,,0,749543,0.598,release_3_0.rst
