run,netlist,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,cell_area_um2,utilization,record
place-01,synth-973117f6,place,0.108,0.000,,7991,,785820,0.568,floorplan_spines.rst
place-02,synth-973117f6,place,-0.032,-0.032,,2024,,784659,0.568,floorplan_spines.rst
place-03,synth-973117f6,place,-0.569,-2.058,,4320,,786557,0.569,channel_mouths.rst
place-04,synth-973117f6,place,0.024,0.000,,326,,787406,0.569,channel_mouths.rst
place-05,synth-973117f6,place,0.231,0.000,,250,,785020,0.568,channel_mouths.rst
place-06,synth-674526c7,place,-0.536,-2.215,,,,789785,0.569,setup_repair.rst
place-07,synth-674526c7,place,0.646,0.000,,,,784407,0.568,setup_repair.rst
place-08,synth-973117f6,place,0.486,0.000,,428,,780813,0.567,setup_repair.rst
place-09,synth-70c0db27,place (shift check failed),0.755,0.000,,67,,768930,0.566,setup_repair.rst place_checks.rst
place-10,synth-674526c7,place,0.695,0.000,,67,,783944,0.567,setup_repair.rst
probe-01,synth-973117f6,place,,,,,,,,place_checks.rst
probe-02,synth-973117f6,floorplan,,,,,,,,place_checks.rst
probe-03,standin,place,,,,,,,,place_checks.rst
probe-04,synth-973117f6,place,,,,,,,,place_checks.rst
probe-05,synth-70c0db27,place,,,,,,,,place_checks.rst
