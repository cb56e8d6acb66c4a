run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-1,synthesis,-0.03,,,,,2102190,synthesis_first.rst
flow-1,detailed placement,-5.064,-187.37,-0.501,,,2633785,flow_1.rst
flow-2,detailed placement,0.019,0.00,-0.578,,,2587619,flow_1.rst
flow-3,detailed placement,0.026,0.00,-0.533,,,2531484,flow_3.rst
flow-4,detailed placement,0.007,0.00,-0.537,,,2519423,flow_3.rst
flow-5,detailed placement,0.026,0.00,-0.582,,,2514911,flow_5.rst
flow-6,detailed placement,0.025,0.00,-0.580,,,2519340,flow_5.rst
flow-7,detailed placement,-0.010,-0.03,-0.562,,,2535677,flow_7.rst
flow-8,detailed placement,-0.385,-27.36,-0.556,,,2507813,flow_7.rst
flow-9,detailed placement,0.084,0.00,-0.382,,,2508923,flow_7.rst
flow-10,detailed placement,0.084,0.00,-0.382,,,2514129,flow_7.rst
route-1,whole sign-off (routed),-2.768,-92.11,0.045,11617,0,2645910,signoff_first.rst
route-2,detailed route (trial without capture-flop regions),-0.193,-0.49,0.088,3700,0,,signoff_first.rst
flow-11,detailed placement,0.069,0.00,-0.427,,,2511654,signoff_first.rst
route-2g,"detailed route and ECO, 140 um channels (trial)",0.417,0.00,0.083,1684,0,,route_2.rst
route-3,"detailed route, ECO and fill (committed flow)",0.077,0.00,0.099,82,0,3418944,route_2.rst
closure-1,"detailed route, ECO, fill and final timing (committed flow)",0.210,0.00,0.067,0,0,3394188,closure_1.rst
eco-1,"kit-update ECO on closure-1, updated kit (committed eco/)",0.209,0.00,0.075,,0,3452185,kit_eco.rst
release-1,"whole sign-off and release run from a fresh clone, frozen database",0.210,0.00,0.067,0,0,3394188,release_1.rst
release-1-eco,"whole sign-off and release run from a fresh clone, ECO database",0.209,0.00,0.075,,0,3452185,release_1.rst
spares-1,"kit-update ECO with 1,260 spare cells, whole sign-off (committed eco/)",0.204,0.00,0.077,,0,3468009,spares_1.rst
metal-1,"metal-only change on spares-1, whole sign-off (second run, bench fixed)",0.204,0.00,0.077,,0,3468009,metal_1.rst
release-1-1,"release run from a fresh clone of 3a99cf1, frozen database",0.210,0.00,0.067,,0,3394188,release_1_1.rst
release-1-1-eco,"release run from a fresh clone of 3a99cf1, ECO database with spares",0.204,0.00,0.077,,0,3468009,release_1_1.rst
release-1-1-metal,"release run from a fresh clone of 3a99cf1, metal-only database",0.204,0.00,0.077,,0,3468009,release_1_1.rst
lp-1,"colorado_fei_lp, whole sign-off in the working tree at 179f2ad (recorded)",0.225,0.00,0.075,0,0,3448019,lp_1.rst
release-1-2,"release run from a fresh clone of 356c9d1, frozen database",0.210,0.00,0.067,,0,3394188,release_1_2.rst
release-1-2-eco,"release run from a fresh clone of 356c9d1, ECO database with spares",0.204,0.00,0.077,,0,3468009,release_1_2.rst
release-1-2-metal,"release run from a fresh clone of 356c9d1, metal-only database",0.204,0.00,0.077,,0,3468009,release_1_2.rst
release-1-2-lp,"release run from a fresh clone of 356c9d1, low-power derivative",0.225,0.00,0.075,0,0,3448019,release_1_2.rst
seed-1,"colorado_fei, global route at 26f8abb with release 1.2's floorplan and cuts (failed)",,,,28,,,seed_attach_1.rst
seed-2,"colorado_fei, global route with the back channels blocked out to the core's edge (failed)",,,,11,,,seed_attach_1.rst
seed-3,"colorado_fei, global route with the channel mouths kept free (failed)",,,,9,,,seed_attach_1.rst
seed-4,"colorado_fei, flow to final timing at 3d2c161 (cuts 5% Metal2, none above)",0.214,0.00,0.083,0,0,3391263,seed_attach_1.rst
seed-signoff-1,"colorado_fei, whole sign-off from a fresh clone of 6fa4174 (failed port_buffers on rst_n, stopped)",,,,0,0,3391263,seed_attach_1.rst
seed-signoff-2,"colorado_fei, whole sign-off from a fresh clone of 20c4237 (recorded)",0.556,0.00,0.090,0,0,3396973,seed_attach_1.rst
seed-signoff-2-eco,"colorado_fei_eco, whole sign-off from a fresh clone of 20c4237 (recorded)",0.191,0.00,0.092,,0,3468800,seed_attach_1.rst
seed-signoff-2-metal,"colorado_fei_metal, whole sign-off from a fresh clone of 20c4237 (recorded)",0.191,0.00,0.092,,0,3468800,seed_attach_1.rst
seed-signoff-2-lp,"colorado_fei_lp, whole sign-off from a fresh clone of 20c4237 (recorded)",0.293,0.00,0.077,0,0,3465331,seed_attach_1.rst
seed-ci,"clean-clone CI of 1b2b5a4, make check 62 of 62 in 94 minutes",,,,,,,seed_attach_1.rst
