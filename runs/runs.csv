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
route-01,commit-2d23d60,finish,0.968,0.000,0.088,0,0,,0.584,signoff_01.rst
signoff-01,commit-395aac0,signoff,0.908,0.000,0.029,0,2,798240,,signoff_01.rst
route-02,commit-b6783ae,route (448 router shorts),,,,0,448,,,signoff_01.rst
route-03,commit-16abd51,finish,0.711,0.000,0.111,0,0,,,signoff_01.rst
logic-01,commit-b778f75,signoff (logic and power checks),,,,,,,,signoff_01.rst
signoff-02,commit-ae23eb1,signoff (SIGNOFF PASS),0.667,0.000,0.077,0,0,798249,0.583,signoff_02.rst
eco-01,base-ae23eb1,eco (port cells displaced up to 476 um),0.102,0.000,0.111,,0,,,eco_revision.rst
eco-02,base-ae23eb1,eco,0.131,0.000,0.111,,0,,,eco_revision.rst
eco-03,base-ae23eb1,eco (sign-off slack +0.051 ns),0.199,0.000,0.111,,0,798254,0.583,eco_revision.rst
eco-04,base-ae23eb1,eco (dropped),0.188,0.000,0.111,,0,,,eco_revision.rst
eco-signoff-01,commit-58e9f46,signoff of eco-03 (SIGNOFF PASS),0.051,0.000,0.077,0,0,798254,0.583,eco_revision.rst
signoff-03,commit-d471980,signoff (SIGNOFF PASS),0.667,0.000,0.077,0,0,798249,0.583,signoff_03.rst
eco-signoff-02,commit-d471980,signoff of the late revision (SIGNOFF PASS),0.051,0.000,0.077,0,0,798254,0.583,signoff_03.rst
trial-01,commit-646216b,slack and frozen checks of both revisions (base),0.298,0.000,0.024,0,,,,signoff_04.rst
trial-01-eco,commit-646216b,slack and frozen checks of both revisions (late),0.148,0.000,0.075,,,,,signoff_04.rst
trial-02,commit-cd6cd8f,slack and clock checks (base; dead scan buffers removed),0.738,0.000,0.001,0,,,,signoff_04.rst
trial-02-eco,commit-cd6cd8f,slack and clock checks (late),0.184,0.000,0.067,,,,,signoff_04.rst
trial-03,commit-e11f52b,slack and clock checks (base; hold margin 0.25 ns at global route),0.559,0.000,0.092,0,,,,signoff_04.rst
trial-03-eco,commit-e11f52b,slack and clock checks (late),0.170,0.000,0.092,,,,,signoff_04.rst
signoff-04,commit-7cb29cb,signoff (SIGNOFF PASS),0.559,0.000,0.092,0,0,877444,0.607,signoff_04.rst
eco-signoff-03,commit-7cb29cb,signoff of the late revision (SIGNOFF PASS),0.170,0.000,0.092,0,0,877500,0.607,signoff_04.rst
release-1.0,commit-8c0a644,release signoff (SIGNOFF PASS),0.559,0.000,0.092,0,0,877444,0.607,release_1_0.rst
release-1.0-eco,commit-8c0a644,release signoff of the late revision (SIGNOFF PASS),0.170,0.000,0.092,0,0,877500,0.607,release_1_0.rst
hold-A,variant-of-a61eafd,slack clock and electrical checks (fitted wire settings; route hold margin 0.12 ns),1.064,0.000,0.063,0,,,,hold_repair.rst
hold-B,variant-of-a61eafd,slack clock and electrical checks (fitted; route hold margin 0.15 ns),1.078,0.000,0.062,0,,,,hold_repair.rst
hold-C,variant-of-a61eafd,slack clock and electrical checks (fitted; 0.15 ns at the tree and 0.12 ns on global routes),0.978,0.000,0.116,0,,,,hold_repair.rst
hold-E,variant-of-a61eafd,slack clock and electrical checks (SRAM views in their unit; 0.12 ns and 0.08 ns more on SRAM inputs),0.927,0.000,0.096,0,,,,hold_repair.rst
hold-F,variant-of-a61eafd,slack clock and electrical checks (as hold-E with 0.10 ns),0.915,0.000,0.075,0,,,,hold_repair.rst
hold-G,variant-of-a61eafd,slack clock electrical and antenna checks (as hold-E with tie cells merged),0.990,0.000,0.089,0,,,,hold_repair.rst
hold-G-eco,variant-of-a61eafd,slack clock electrical and frozen checks of the late revision,0.335,0.000,0.089,,,,,hold_repair.rst
signoff-05,commit-a61eafd,signoff (SIGNOFF PASS),0.990,0.000,0.089,0,0,777960,0.577,signoff_05.rst
eco-signoff-04,commit-a61eafd,signoff of the late revision (SIGNOFF PASS),0.335,0.000,0.089,0,0,778058,0.577,signoff_05.rst
release-1.1,commit-8f763b7,release signoff (SIGNOFF PASS),0.990,0.000,0.089,0,0,777960,0.577,release_1_1.rst
release-1.1-eco,commit-8f763b7,release signoff of the late revision (SIGNOFF PASS),0.335,0.000,0.089,0,0,778058,0.577,release_1_1.rst
spare-A,variant-of-827ef9c,sign-off checks but DRC (spares after global placement with 25 flops; scan flush failed),0.929,0.000,0.098,0,,792575,0.582,spare_cells.rst
eco-metal-A,variant-of-827ef9c,sign-off checks of the late revision but DRC (metal-only on spare-A; frozen with base_layers passed),0.187,0.000,0.098,,,792575,0.582,spare_cells.rst
spare-B,variant-of-827ef9c,finish (spares ahead of the timing-driven global placement; flow figures),0.904,0.000,0.090,0,0,,,spare_cells.rst
spare-C,variant-of-b5de50f,finish (as spare-A without flops; flow figures),0.860,0.000,0.098,0,0,,,spare_cells.rst
spare-D,commit-61129a2,sign-off checks but DRC (spares in free sites after routing),0.990,0.000,0.089,0,,788770,0.581,spare_cells.rst
eco-metal-D,commit-61129a2,sign-off checks of the late revision but DRC (metal-only on spare-D; no spare reconnected),0.335,0.000,0.089,,,788770,0.581,spare_cells.rst
eco-trial,variant-of-61129a2,eco stage failed as it must (setup aim 2.10 ns; 5 spares reconnected); every sign-off check but record passed,0.335,0.000,0.089,0,0,788770,0.581,spare_cells.rst
spare-E,variant-of-61129a2,finish failed its placement check (spares also PLACED in the late change's room; 71 cells not in rows),,,,,,,,spare_cells.rst
signoff-06,commit-61129a2,signoff (SIGNOFF PASS),0.990,0.000,0.089,0,0,788770,0.581,signoff_06.rst
eco-signoff-05,commit-61129a2,signoff of the late revision (SIGNOFF PASS; metal-only),0.335,0.000,0.089,0,0,788770,0.581,signoff_06.rst
release-1.2,commit-b5d9b78,release signoff (SIGNOFF PASS),0.990,0.000,0.089,0,0,788770,0.581,release_1_2.rst
release-1.2-eco,commit-b5d9b78,release signoff of the late revision (SIGNOFF PASS; metal-only),0.335,0.000,0.089,0,0,788770,0.581,release_1_2.rst
irq-layers-A,commit-17eb58e,error interrupt ECO on every signal layer; sign-off layout checks passed (bench not yet patched); masks differ on Metal1-Metal5 and Via1-Via4,0.990,0.000,0.089,0,0,788770,0.581,error_interrupt.rst
eco-irq-layers-A,commit-17eb58e,late ECO on irq-layers-A; sign-off layout checks passed,0.335,0.000,0.089,0,0,788770,0.581,error_interrupt.rst
irq-layers-B,commit-dcfee13,error interrupt ECO held to Metal2-Metal3; whole sign-off 30 passed and record failed (no row yet); masks differ on Metal1-Metal4 and Via1-Via3,0.990,0.000,0.089,0,0,788770,0.581,error_interrupt.rst
eco-irq-layers-B,commit-dcfee13,late ECO on irq-layers-B; whole sign-off 30 passed and record failed (no row yet),0.335,0.000,0.089,0,0,788770,0.581,error_interrupt.rst
irq-layers-C,variant-of-7a6c212,as B with the wires of the two Metal4 nets kept; eco stage passed; Metal4 still moved on two nets,,,0.074,,0,788770,0.581,error_interrupt.rst
irq-layers-D,variant-of-7a6c212,as C with the router's top layer at Metal3; eco stage failed (38984 DRC and 6 antenna violations),,,,,38984,788770,0.581,error_interrupt.rst
signoff-07,commit-f7e724f,signoff (SIGNOFF PASS),0.990,0.000,0.089,0,0,788770,0.581,signoff_07.rst
eco-signoff-06,commit-f7e724f,signoff of the late revision (SIGNOFF PASS; metal-only),0.335,0.000,0.089,0,0,788770,0.581,signoff_07.rst
irq-signoff-01,commit-f7e724f,signoff of the error interrupt revision (SIGNOFF PASS; metal-only on 4 spares),0.990,0.000,0.089,0,0,788770,0.581,signoff_07.rst
eco-irq-signoff-01,commit-f7e724f,signoff of the late error interrupt revision (SIGNOFF PASS; read-back of its views failed 2 of 75),0.335,0.000,0.089,0,0,788770,0.581,signoff_07.rst
release-1.3,commit-ee43c30,release signoff (SIGNOFF PASS),0.990,0.000,0.089,0,0,788770,0.581,release_1_3.rst
release-1.3-eco,commit-ee43c30,release signoff of the late revision (SIGNOFF PASS; metal-only),0.335,0.000,0.089,0,0,788770,0.581,release_1_3.rst
release-1.3-irq,commit-ee43c30,release signoff of the error interrupt revision (SIGNOFF PASS; metal-only on 4 spares),0.990,0.000,0.089,0,0,788770,0.581,release_1_3.rst
release-1.3-eco-irq,commit-ee43c30,release signoff of the late error interrupt revision (SIGNOFF PASS; own read-back of its views failed 2 of 75),0.335,0.000,0.089,0,0,788770,0.581,release_1_3.rst
irq-late-A,commit-c6cc227,spare change of the error interrupt on release 1.2's late database; eco stage passed; masks differ on Metal1-Metal4 and Via1-Via3; 0 of 193 write nets changed; sign-off trial stopped after LVS (every item up to LVS passed) when the stage changed,,,0.074,,0,788770,0.581,late_error_interrupt.rst
irq-held-A1,variant-of-c6cc227,Metal4 nets held with one terminal of all kept boxes; eco stage passed; the router joined the boxes by a second copy of the _0921_ trunk on Metal2-Metal3 and moved a Metal4 net; dropped,,,,,0,788770,0.581,late_error_interrupt.rst
irq-held-A2,variant-of-c6cc227,Metal4 nets held with one terminal box and blockages over the rest; the router read a short at the terminal and moved 7 neighbours on Metal4 and Metal5; dropped,,,,,,788770,0.581,late_error_interrupt.rst
irq-held-B,commit-5e138cf,error interrupt ECO with the Metal4 nets held (terminal box and its neighbours; blockages elsewhere); whole sign-off 31 passed; masks differ on Metal1-Metal3 and Via1-Via2,0.990,0.000,0.089,0,0,788770,0.581,late_error_interrupt.rst
eco-irq-held-B,commit-5e138cf,the same on release 1.2's late database; whole sign-off 31 passed; masks differ on Metal1-Metal3 and Via1-Via2; 0 of 193 write nets changed,0.335,0.000,0.089,0,0,788770,0.581,late_error_interrupt.rst
signoff-08,commit-5e138cf,signoff of record of the base revision (SIGNOFF PASS),0.990,0.000,0.089,0,0,788770,0.581,signoff_08.rst
eco-signoff-07,commit-5e138cf,signoff of record of the late revision (SIGNOFF PASS; metal-only),0.335,0.000,0.089,0,0,788770,0.581,signoff_08.rst
irq-signoff-02,commit-5e138cf,signoff of record of the error interrupt revision (SIGNOFF PASS; metal-only on 4 spares; Metal4 nets held),0.990,0.000,0.089,0,0,788770,0.581,signoff_08.rst
eco-irq-signoff-02,commit-5e138cf,signoff of record of the late error interrupt revision on release 1.2's late database (SIGNOFF PASS; read-back 75 of 75),0.335,0.000,0.089,0,0,788770,0.581,signoff_08.rst
release-1.4,commit-78a3c44,release signoff (SIGNOFF PASS),0.990,0.000,0.089,0,0,788770,0.581,release_1_4.rst
release-1.4-eco,commit-78a3c44,release signoff of the late revision (SIGNOFF PASS; metal-only),0.335,0.000,0.089,0,0,788770,0.581,release_1_4.rst
release-1.4-irq,commit-78a3c44,release signoff of the error interrupt revision (SIGNOFF PASS; metal-only on 4 spares),0.990,0.000,0.089,0,0,788770,0.581,release_1_4.rst
release-1.4-eco-irq,commit-78a3c44,release signoff of the late error interrupt revision (SIGNOFF PASS; own read-back passed),0.335,0.000,0.089,0,0,788770,0.581,release_1_4.rst
g148-trial-01,commit-bae12e2,place of the 148.5 MHz grade (repair SDC with the late read budgets; no path class failing),0.023,0.000,,,,723795,0.521,grade_148.rst
g148-base-01,commit-bae12e2,signoff of the grade's base (electrical failed: core_rst_n without a port buffer; stopped for the rebuild),,,,0,,,,grade_148.rst
g148-eco-01,commit-bae12e2,signoff of the grade's late revision (electrical failed: core_rst_n; stopped for the rebuild),,,,0,,,,grade_148.rst
g148-base-02,commit-a7c1349,signoff of the grade's base (all passed but record; read-back 74 of 74),0.476,0.000,0.062,0,0,792216,0.582,grade_148.rst
g148-eco-02,commit-a7c1349,signoff of the grade's late revision (all passed but record; read-back 71 of 74),0.476,0.000,0.063,0,0,792216,0.582,grade_148.rst
g148-eco-03,commit-8f56145,signoff of the grade's late revision with 5 spare repeaters (all passed but record; read-back 74 of 74),0.476,0.000,0.063,0,0,792216,0.582,grade_148.rst
signoff-09,commit-8f56145,signoff of record of the base revision (SIGNOFF PASS; figures of release 1.4),0.990,0.000,0.089,0,0,788770,0.581,signoff_09.rst
eco-signoff-08,commit-8f56145,signoff of record of the late revision (SIGNOFF PASS; figures of release 1.4),0.335,0.000,0.089,0,0,788770,0.581,signoff_09.rst
irq-signoff-03,commit-8f56145,signoff of record of the error interrupt revision (SIGNOFF PASS),0.990,0.000,0.089,0,0,788770,0.581,signoff_09.rst
eco-irq-signoff-03,commit-8f56145,signoff of record of the late error interrupt revision (SIGNOFF PASS),0.335,0.000,0.089,0,0,788770,0.581,signoff_09.rst
g148-signoff-01,commit-8f56145,signoff of record of tarqeq_gdc_148 (SIGNOFF PASS; read-back 74 of 74; rate 1.4995),0.476,0.000,0.062,0,0,792216,0.582,signoff_09.rst
g148-eco-signoff-01,commit-8f56145,signoff of record of tarqeq_gdc_148_eco (SIGNOFF PASS; 5 spares in metal; read-back 74 of 74),0.476,0.000,0.063,0,0,792216,0.582,signoff_09.rst
release-1.5-try,commit-9add27f,release signoff with six runs side by side; out of memory: the kernel ended the three late revisions' runs (the other three gave SIGNOFF PASS),,,,,,,,release_1_5.rst
release-1.5,commit-9add27f,release signoff (SIGNOFF PASS),0.990,0.000,0.089,0,0,788770,0.581,release_1_5.rst
release-1.5-eco,commit-9add27f,release signoff of the late revision (SIGNOFF PASS; metal-only),0.335,0.000,0.089,0,0,788770,0.581,release_1_5.rst
release-1.5-irq,commit-9add27f,release signoff of the error interrupt revision (SIGNOFF PASS; metal-only on 4 spares),0.990,0.000,0.089,0,0,788770,0.581,release_1_5.rst
release-1.5-eco-irq,commit-9add27f,release signoff of the late error interrupt revision (SIGNOFF PASS; read-back 75 of 75),0.335,0.000,0.089,0,0,788770,0.581,release_1_5.rst
release-1.5-148,commit-9add27f,release signoff of tarqeq_gdc_148 (SIGNOFF PASS; read-back 74 of 74; rate 1.4995),0.476,0.000,0.062,0,0,792216,0.582,release_1_5.rst
release-1.5-148-eco,commit-9add27f,release signoff of tarqeq_gdc_148_eco (SIGNOFF PASS; 5 spares in metal; read-back 74 of 74),0.476,0.000,0.063,0,0,792216,0.582,release_1_5.rst
compact-fp-01,synth-b89c0adb,floorplan of tarqeq_gdc_compact with the released region table (stopped: the spines need 47.0 um more),,,,,,,0.581,compact_derivative.rst
compact-place-01,synth-b89c0adb,place of tarqeq_gdc_compact with the line-use table counted in the east side region (trial route 702 tracks in spine B),0.898,0.000,,702,,724651,0.625,compact_derivative.rst
compact-route-01,synth-b89c0adb,route stage on compact-place-01 to see the router at 702 trial tracks (0 overflow; 0 violations; replaced by compact-place-02),0.595,0.000,0.120,0,0,,,compact_derivative.rst
compact-place-02,synth-b89c0adb,place of tarqeq_gdc_compact with spine B two rows higher (trial route 170 tracks; no path class failing),0.897,0.000,,170,,723017,0.624,compact_derivative.rst
compact-layout-01,synth-b89c0adb,clock tree; routing; spares; fill; GDS and views of compact-place-02 (flow extraction),0.990,0.000,0.080,0,0,788215,0.646,compact_derivative.rst
compact-signoff-01,commit-5b836ab,signoff of tarqeq_gdc_compact (all passed but record: no row yet; read-back failed spef slow worst setup by 0.010 ns over the tolerance),0.909,0.000,0.102,0,0,788215,0.646,compact_derivative.rst
compact-readback-02,commit-1f80462,read-back of tarqeq_gdc_compact's views with the SPEF extracted again from the routed DEF (73 of 73 passed),0.909,0.000,0.102,,,,,compact_derivative.rst
signoff-10,commit-0844eec,signoff of record of the base revision (SIGNOFF PASS; figures of release 1.5),0.990,0.000,0.089,0,0,788770,0.581,signoff_10.rst
eco-signoff-09,commit-0844eec,signoff of record of the late revision (SIGNOFF PASS; figures of release 1.5),0.335,0.000,0.089,0,0,788770,0.581,signoff_10.rst
irq-signoff-04,commit-0844eec,signoff of record of the error interrupt revision (SIGNOFF PASS),0.990,0.000,0.089,0,0,788770,0.581,signoff_10.rst
eco-irq-signoff-04,commit-0844eec,signoff of record of the late error interrupt revision (SIGNOFF PASS),0.335,0.000,0.089,0,0,788770,0.581,signoff_10.rst
g148-signoff-02,commit-0844eec,signoff of record of tarqeq_gdc_148 (SIGNOFF PASS; read-back 74 of 74; rate 1.4995),0.476,0.000,0.062,0,0,792216,0.582,signoff_10.rst
g148-eco-signoff-02,commit-0844eec,signoff of record of tarqeq_gdc_148_eco (SIGNOFF PASS; 5 spares in metal; read-back 74 of 74),0.476,0.000,0.063,0,0,792216,0.582,signoff_10.rst
compact-signoff-02,commit-0844eec,signoff of record of tarqeq_gdc_compact (SIGNOFF PASS; floorplan check 11 of 11; read-back 73 of 73),0.909,0.000,0.102,0,0,788215,0.646,signoff_10.rst
release-1.6,commit-538028f,release signoff (SIGNOFF PASS),0.990,0.000,0.089,0,0,788770,0.581,release_1_6.rst
release-1.6-eco,commit-538028f,release signoff of the late revision (SIGNOFF PASS; metal-only),0.335,0.000,0.089,0,0,788770,0.581,release_1_6.rst
release-1.6-irq,commit-538028f,release signoff of the error interrupt revision (SIGNOFF PASS; metal-only on 4 spares),0.990,0.000,0.089,0,0,788770,0.581,release_1_6.rst
release-1.6-eco-irq,commit-538028f,release signoff of the late error interrupt revision (SIGNOFF PASS; read-back 75 of 75),0.335,0.000,0.089,0,0,788770,0.581,release_1_6.rst
release-1.6-148,commit-538028f,release signoff of tarqeq_gdc_148 (SIGNOFF PASS; read-back 74 of 74; rate 1.4995),0.476,0.000,0.062,0,0,792216,0.582,release_1_6.rst
release-1.6-148-eco,commit-538028f,release signoff of tarqeq_gdc_148_eco (SIGNOFF PASS; 5 spares in metal; read-back 74 of 74),0.476,0.000,0.063,0,0,792216,0.582,release_1_6.rst
release-1.6-compact,commit-538028f,release signoff of tarqeq_gdc_compact (SIGNOFF PASS; floorplan check 11 of 11; read-back 73 of 73),0.909,0.000,0.102,0,0,788215,0.646,release_1_6.rst
lp-power-00,synth-b89c0adb,finish of the 0x0101 RTL against the late read budgets with released settings; power 54.20 mW at the slow corner,0.378,0.000,0.054,0,0,796867,0.583,low_power.rst
lp-power-01,synth-b89c0adb,finish as lp-power-00 with leaf clusters of 120 um (1488 clock buffers); power 52.97 mW,0.416,0.000,0.100,0,0,788194,0.580,low_power.rst
lp-power-02,synth-f581f88d,finish as lp-power-01 on the revision's RTL (word reuse; gated capture registers); power 47.44 mW (88.4%),0.151,0.000,0.105,0,0,798545,0.584,low_power.rst
lp-power-03,synth-f581f88d,finish as lp-power-02 with power recovery on 50% of the paths (380 cells resized); power 47.26 mW (88.1%),0.365,0.000,0.076,0,0,796693,0.583,low_power.rst
lp-power-02e,synth-f581f88d,late pin change on lp-power-02 (193 pins moved; 0 instances disturbed); power 47.51 mW (88.5% of tarqeq_gdc_eco_irq),,,0.105,0,0,,,low_power.rst
feeds-slow-tarqeq_gdc,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the slow corner,,,,,,,,feed_points.rst
feeds-fast-tarqeq_gdc,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the fast corner; current density checked,,,,,,,,feed_points.rst
feeds-slow-tarqeq_gdc_eco,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the slow corner,,,,,,,,feed_points.rst
feeds-fast-tarqeq_gdc_eco,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the fast corner; current density checked,,,,,,,,feed_points.rst
feeds-slow-tarqeq_gdc_irq,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the slow corner,,,,,,,,feed_points.rst
feeds-fast-tarqeq_gdc_irq,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the fast corner; current density checked,,,,,,,,feed_points.rst
feeds-slow-tarqeq_gdc_eco_irq,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the slow corner,,,,,,,,feed_points.rst
feeds-fast-tarqeq_gdc_eco_irq,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the fast corner; current density checked,,,,,,,,feed_points.rst
feeds-slow-tarqeq_gdc_148,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the slow corner,,,,,,,,feed_points.rst
feeds-fast-tarqeq_gdc_148,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the fast corner; current density checked,,,,,,,,feed_points.rst
feeds-slow-tarqeq_gdc_148_eco,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the slow corner,,,,,,,,feed_points.rst
feeds-fast-tarqeq_gdc_148_eco,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the fast corner; current density checked,,,,,,,,feed_points.rst
feeds-slow-tarqeq_gdc_compact,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the slow corner,,,,,,,,feed_points.rst
feeds-fast-tarqeq_gdc_compact,commit-c1b9bb0,power and IR of release 1.6's layout fed at the strap ends at the fast corner; current density checked,,,,,,,,feed_points.rst
lp-fast-01,commit-b8e17b1,sign-off fast checks of tarqeq_gdc_lp (bench 16 of 16; mutants 26 of 30 and 18 of 20; survivor 103 new),,,,,,,,mutant_survivors.rst
lp-signoff-01,synth-f581f88d,signoff of tarqeq_gdc_lp on lp-power-02 (29 passed; record failed: no row yet; 47.44 mW),0.779,0.000,0.103,0,0,798545,0.584,low_power.rst
lp-signoff-02,commit-a1f43f3,signoff of tarqeq_gdc_lp with --record on the final settings (SIGNOFF PASS; 47.26 mW; 88.1% of the 0x0101 trial),0.745,0.000,0.080,0,0,796692,0.583,low_power.rst
lp-eco-signoff-01,commit-a1f43f3,signoff of tarqeq_gdc_lp_eco (30 passed; record failed: no row yet; 0 instances disturbed),0.584,0.000,0.080,0,0,796692,0.583,low_power.rst
lp-eco-signoff-02,commit-a1f43f3,signoff of tarqeq_gdc_lp_eco with --record (SIGNOFF PASS; 47.32 mW; 88.1% of the 0x0101 trial),0.584,0.000,0.080,0,0,796692,0.583,low_power.rst
lp-eco-signoff-03,commit-2333416,signoff of tarqeq_gdc_lp_eco with --record after the pin-wire spares (SIGNOFF PASS; 5 spares reconnected; 47.33 mW; read-back 73 of 73),0.538,0.000,0.080,0,0,796692,0.583,low_power.rst
rec-1.7-a,commit-c15a7ea,make signoff --record of all nine configurations (nine SIGNOFF PASS; stopped in the own checks; not a run of record),,,,,,,,signoff_11.rst
signoff-11,commit-1cb9d19,signoff of record of the base revision in rec-1.7-b (SIGNOFF PASS; power 53.64 mW; IR 0.513%; current ratio 0.4612),0.990,0.000,0.089,0,0,788770,0.581,signoff_12.rst
eco-signoff-10,commit-1cb9d19,signoff of record of the late revision in rec-1.7-b (SIGNOFF PASS; power 53.70 mW; current ratio 0.4615),0.335,0.000,0.089,0,0,788770,0.581,signoff_12.rst
irq-signoff-05,commit-1cb9d19,signoff of record of the error interrupt revision in rec-1.7-b (SIGNOFF PASS; power 53.64 mW; read-back 74 of 74),0.990,0.000,0.089,0,0,788770,0.581,signoff_12.rst
eco-irq-signoff-05,commit-1cb9d19,signoff of record of the late error interrupt revision in rec-1.7-b (SIGNOFF PASS; power 53.70 mW; read-back 75 of 75),0.335,0.000,0.089,0,0,788770,0.581,signoff_12.rst
g148-signoff-03,commit-1cb9d19,signoff of record of tarqeq_gdc_148 in rec-1.7-b (SIGNOFF PASS; power 58.78 mW; IR 0.533%),0.476,0.000,0.062,0,0,792216,0.582,signoff_12.rst
g148-eco-signoff-03,commit-1cb9d19,signoff of record of tarqeq_gdc_148_eco in rec-1.7-b (SIGNOFF PASS; power 58.85 mW),0.476,0.000,0.063,0,0,792216,0.582,signoff_12.rst
compact-signoff-03,commit-1cb9d19,signoff of record of tarqeq_gdc_compact in rec-1.7-b (SIGNOFF PASS; power 53.47 mW; read-back 73 of 73),0.909,0.000,0.102,0,0,788215,0.646,signoff_12.rst
lp-signoff-03,commit-1cb9d19,signoff of record of tarqeq_gdc_lp in rec-1.7-b (SIGNOFF PASS; 47.26 mW; 88.1% of irq-signoff-05; read-back 72 of 72),0.745,0.000,0.080,0,0,796692,0.583,signoff_12.rst
lp-eco-signoff-04,commit-1cb9d19,signoff of record of tarqeq_gdc_lp_eco in rec-1.7-b (SIGNOFF PASS; 47.33 mW; 88.1% of eco-irq-signoff-05; read-back 73 of 73),0.538,0.000,0.080,0,0,796692,0.583,signoff_12.rst
rec-1.7-b,commit-1cb9d19,make signoff --record of all nine configurations with own checks and read-back (nine SIGNOFF PASS; 151 min),,,,,,,,signoff_12.rst
release-1.7,commit-741c99e,release signoff of tarqeq_gdc from tag v1.7 (SIGNOFF PASS; 53.64 mW),0.990,0.000,0.089,0,0,788770,0.581,release_1_7.rst
release-1.7-eco,commit-741c99e,release signoff of tarqeq_gdc_eco from tag v1.7 (SIGNOFF PASS; 53.70 mW),0.335,0.000,0.089,0,0,788770,0.581,release_1_7.rst
release-1.7-irq,commit-741c99e,release signoff of tarqeq_gdc_irq from tag v1.7 (SIGNOFF PASS; 53.64 mW),0.990,0.000,0.089,0,0,788770,0.581,release_1_7.rst
release-1.7-eco-irq,commit-741c99e,release signoff of tarqeq_gdc_eco_irq from tag v1.7 (SIGNOFF PASS; 53.70 mW),0.335,0.000,0.089,0,0,788770,0.581,release_1_7.rst
release-1.7-148,commit-741c99e,release signoff of tarqeq_gdc_148 from tag v1.7 (SIGNOFF PASS; 58.78 mW),0.476,0.000,0.062,0,0,792216,0.582,release_1_7.rst
release-1.7-148-eco,commit-741c99e,release signoff of tarqeq_gdc_148_eco from tag v1.7 (SIGNOFF PASS; 58.85 mW),0.476,0.000,0.063,0,0,792216,0.582,release_1_7.rst
release-1.7-compact,commit-741c99e,release signoff of tarqeq_gdc_compact from tag v1.7 (SIGNOFF PASS; 53.47 mW),0.909,0.000,0.102,0,0,788215,0.646,release_1_7.rst
release-1.7-lp,commit-741c99e,release signoff of tarqeq_gdc_lp from tag v1.7 (SIGNOFF PASS; 47.26 mW),0.745,0.000,0.080,0,0,796692,0.583,release_1_7.rst
release-1.7-lp-eco,commit-741c99e,release signoff of tarqeq_gdc_lp_eco from tag v1.7 (SIGNOFF PASS; 47.33 mW),0.538,0.000,0.080,0,0,796692,0.583,release_1_7.rst
bench-split-a,commit-91d4c7e,gapless run of the splithit case on the released tag unit (fails: hit limit pair 48 at 10 cycles),,,,,,,,split_hit.rst
bench-split-b,commit-c9be94a,13 bench runs with the read rule alone and no forwarded tag (all pass; edges run 327 fills against 325),,,,,,,,split_hit.rst
bench-split-c,commit-805c6da,12 bench runs on the mended tag unit with rotate90hits (all pass; released unit fails rotate90hits),,,,,,,,split_hit.rst
compact-spares-a,commit-e9386d1,compact finish with the mended RTL (fails: spare reach 277.3 um at 838.1 1018.7),1.022,0.000,0.074,0,0,,,split_hit.rst
compact-spares-b,commit-e9386d1,compact finish with half-pitch fallback and 320 um pitch trials (fail: 256.3 and 277.1 um),,,,,,,,split_hit.rst
compact-spares-c,commit-13280ab,compact finish with three extra spare groups (farthest row 248.7 um),1.022,0.000,0.074,0,0,,,split_hit.rst
rec-hit-a,commit-805c6da,make signoff --record of all nine configurations (nine SIGNOFF PASS; own checks stopped at irq-mask-diff: Via3 and Metal4 differ; 124 min),,,,,,,,signoff_13.rst
signoff-12,commit-805c6da,signoff of record of the base revision in rec-hit-a (SIGNOFF PASS; power 54.86 mW; IR 0.585%; current ratio 0.4127),0.946,0.000,0.078,0,0,794970,0.582,signoff_13.rst
eco-signoff-11,commit-805c6da,signoff of the late revision without repeaters in rec-hit-a (SIGNOFF PASS; read-back failed on its Liberty view),0.205,0.000,0.079,0,0,794970,0.582,signoff_13.rst
irq-signoff-06,commit-805c6da,signoff of the error interrupt revision in rec-hit-a (SIGNOFF PASS; mask check failed),0.946,0.000,0.078,0,0,794970,0.582,signoff_13.rst
eco-irq-signoff-06,commit-805c6da,signoff of the late error interrupt revision in rec-hit-a (SIGNOFF PASS; superseded),0.205,0.000,0.079,0,0,794970,0.582,signoff_13.rst
g148-signoff-04,commit-805c6da,signoff of record of tarqeq_gdc_148 in rec-hit-a (SIGNOFF PASS; power 59.14 mW; IR 0.607%),0.474,0.000,0.096,0,0,797492,0.583,signoff_13.rst
g148-eco-signoff-04,commit-805c6da,signoff of record of tarqeq_gdc_148_eco in rec-hit-a (SIGNOFF PASS; power 59.21 mW),0.474,0.000,0.096,0,0,797492,0.583,signoff_13.rst
compact-signoff-04,commit-805c6da,signoff of record of tarqeq_gdc_compact in rec-hit-a (SIGNOFF PASS; power 54.68 mW; current ratio 0.6196),0.990,0.000,0.080,0,0,794094,0.648,signoff_13.rst
lp-signoff-04,commit-805c6da,signoff of record of tarqeq_gdc_lp in rec-hit-a (SIGNOFF PASS; 48.18 mW; 87.8% of irq-signoff-07),0.753,0.000,0.048,0,0,799666,0.584,signoff_13.rst
lp-eco-signoff-05,commit-805c6da,signoff of record of tarqeq_gdc_lp_eco in rec-hit-a (SIGNOFF PASS; 48.24 mW; 87.8% of eco-irq-signoff-07),0.751,0.000,0.048,0,0,799666,0.584,signoff_13.rst
rec-hit-b,commit-1d95ff9,error interrupt ECO with frozen neighbours and its signoff in the same build (mask check passes),,,,,,,,signoff_13.rst
irq-signoff-07,commit-1d95ff9,signoff of record of the error interrupt revision in rec-hit-b (SIGNOFF PASS; power 54.86 mW),0.946,0.000,0.078,0,0,794970,0.582,signoff_13.rst
rec-hit-c,commit-5176d21,late revision with spare repeaters and its error interrupt revision with signoff and all own checks and read-back in the same build,,,,,,,,signoff_13.rst
eco-signoff-12,commit-5176d21,signoff of record of the late revision with five spare repeaters in rec-hit-c (SIGNOFF PASS; power 54.94 mW; read-back 75 of 75),0.205,0.000,0.079,0,0,794970,0.582,signoff_13.rst
eco-irq-signoff-07,commit-5176d21,signoff of record of the late error interrupt revision in rec-hit-c (SIGNOFF PASS; power 54.94 mW; read-back 75 of 75),0.205,0.000,0.079,0,0,794970,0.582,signoff_13.rst
