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
