run,level,taps,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
stock tree,corr_lane,5,route,0.335,0,,,0,,
stock tree,osoyoos_corr,5,place,-2.117,-2.500,,,,,
stock tree,osoyoos_corr,5,cts,-1.582,-1.582,,,,,
stock tree,osoyoos_corr,5,route,-2.909,-3.784,,,0,,
three taps,corr_lane,3,place,0.401,0,,,,,runs/scan_paths.rst
three taps,corr_lane,3,cts,0.687,0,0.100,,,,runs/clock_spine.rst
three taps,corr_lane,3,route,0.613,0,0.088,0,0,,runs/clock_spine.rst
three taps,corr_lane,3,sign-off timing and layout,0.734,0,0.121,,0,145710,runs/signoff_readback.rst
three taps,corr_lane,3,sign-off drc and lvs,,,,,0,,runs/signoff_readback.rst
spine,osoyoos_corr,3,place,0.251,0,,,,,runs/clock_spine.rst
spine,osoyoos_corr,3,cts,0.822,0,0.100,,,,runs/clock_spine.rst
spine,osoyoos_corr,3,route,-0.294,-0.649,0.071,0,0,,runs/clock_spine.rst
spine,osoyoos_corr,3,sign-off timing and layout,-1.114,-1.114,0.073,,0,317970,runs/scan_paths.rst
lane sign-off,corr_lane,3,whole sign-off,0.734,0,0.121,,0,145710,runs/lane_signoff.rst
frame reset,osoyoos_corr,3,sign-off timing,0.221,0,0.034,,,,runs/frame_reset_and_miso.rst
skew,corr_lane,3,route,0.586,0,0.085,0,0,,runs/clock_skew.rst
skew,corr_lane,3,whole sign-off,0.713,0,0.106,,0,146319,runs/signoff.csv
skew,osoyoos_corr,3,place,0.333,0,,,,,runs/clock_skew.rst
skew,osoyoos_corr,3,cts,0.429,0,,,,,runs/clock_skew.rst
skew,osoyoos_corr,3,route,-0.691,-1.982,0.077,0,0,,runs/clock_skew.rst
skew,osoyoos_corr,3,sign-off timing,0.501,0,0.083,,,,runs/clock_skew.rst
shift taps on the spine entry,osoyoos_corr,3,route,-0.667,-1.952,0.092,0,0,,runs/clock_skew.rst
pad nets without extracted wire,osoyoos_corr,3,route,0.522,0,0.092,0,0,,runs/flow_correlation.rst
shift hold margin 0.2,osoyoos_corr,3,cts,0.438,0,0.100,,,,runs/clock_skew.rst
shift hold margin 0.2,osoyoos_corr,3,global_route,0.371,0,,0,,,runs/clock_skew.rst
shift hold margin 0.2,osoyoos_corr,3,route,0.498,0,0.106,0,0,,runs/clock_skew.rst
shift hold margin 0.2,osoyoos_corr,3,sign-off timing,0.446,0,0.114,,,,runs/clock_skew.rst
one set of views,osoyoos_corr,3,route,0.145,0,,,,,runs/clock_skew.rst
one set of views,osoyoos_corr,3,sign-off timing,0.076,0,0.015,,,,runs/clock_skew.rst
trees without waiting,osoyoos_corr,3,sign-off timing,0.539,0,0.019,,,,runs/clock_skew.rst
estimates scaled by corner,corr_lane,3,sign-off timing,0.689,0,0.087,,,,runs/clock_skew.rst
estimates scaled by corner,osoyoos_corr,3,sign-off timing,0.881,0,0.042,,,,runs/clock_skew.rst
trimmed taps,osoyoos_corr,3,sign-off timing,0.807,0,0.060,,,,runs/clock_skew.rst
vias in extraction,corr_lane,3,sign-off timing,0.415,0,0.073,,,,runs/flow_correlation.rst
vias in extraction,osoyoos_corr,3,sign-off timing,0.614,0,0.087,,,,runs/flow_correlation.rst
lane memory lead 0.28,corr_lane,3,route,0.497,0,,,,,runs/clock_skew.rst
lane memory lead 0.28,corr_lane,3,sign-off timing,0.537,0,0.098,,,149256,runs/clock_skew.rst
lane memory lead 0.28,osoyoos_corr,3,route,0.318,0,,,,,runs/clock_skew.rst
lane memory lead 0.28,osoyoos_corr,3,sign-off timing,0.389,0,0.080,,,339153,runs/clock_skew.rst
release 1.0.1 candidate (c3a92c4),corr_lane,3,sign-off,0.537,0,0.098,,0,149256,runs/release_1.0.1.rst
release 1.0.1 candidate (c3a92c4),osoyoos_corr,3,sign-off,0.389,0,0.080,,0,339153,runs/release_1.0.1.rst
release 1.0.1 (bbed889),corr_lane,3,sign-off,0.537,0,0.098,,0,149256,runs/release_1.0.1.rst
release 1.0.1 (bbed889),osoyoos_corr,3,sign-off,0.389,0,0.080,,0,339153,runs/release_1.0.1.rst
release 1.1 (5aeb0bc),corr_lane,3,sign-off,0.537,0,0.098,,0,149256,runs/release_1.1.rst
release 1.1 (5aeb0bc),osoyoos_corr,3,sign-off,0.389,0,0.080,,0,339153,runs/release_1.1.rst
release 1.1 (5aeb0bc),osoyoos_corr_eco,3,sign-off,0.390,0,0.084,,0,340900,runs/release_1.1.rst
clock tree build 1 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.510,0,0.090,,,,runs/clock_tree.rst
clock tree build 1 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.591,0,0.115,,,,runs/clock_tree.rst
clock tree build 2 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.522,0,0.101,,,,runs/clock_tree.rst
clock tree build 2 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.143,0,0.046,,,,runs/clock_tree.rst
clock tree build 4 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.413,0,0.096,,,,runs/clock_tree.rst
clock tree build 4 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.262,0,0.093,,,,runs/clock_tree.rst
clock tree build 5 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.413,0,0.096,,,,runs/clock_tree.rst
clock tree build 5 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.216,0,0.123,,,,runs/clock_tree.rst
clock tree build 6 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.430,0,0.105,,,,runs/clock_tree.rst
clock tree build 6 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.366,0,0.036,,,,runs/clock_tree.rst
clock tree build 7 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 7 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.260,0,0.117,,,,runs/clock_tree.rst
clock tree build 8 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 8 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.412,0,0.097,,,,runs/clock_tree.rst
clock tree build 9 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 9 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.317,0,0.115,,,,runs/clock_tree.rst
clock tree build 10 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 10 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.386,0,0.059,,,,runs/clock_tree.rst
clock tree build 11 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 11 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.347,0,0.114,,,,runs/clock_tree.rst
clock tree build 12 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 12 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.368,0,0.103,,,,runs/clock_tree.rst
clock tree build 13 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 13 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.342,0,0.109,,,,runs/clock_tree.rst
clock tree build 14 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 14 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.349,0,0.081,,,,runs/clock_tree.rst
clock tree build 15 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 15 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.358,0,0.116,,,,runs/clock_tree.rst
clock tree build 16 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 16 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.362,0,0.041,,,,runs/clock_tree.rst
clock tree build 17 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 17 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.370,0,0.018,,,,runs/clock_tree.rst
clock tree build 18 (release 1.2 work),corr_lane,3,sign-off timing electrical power,0.462,0,0.100,,,,runs/clock_tree.rst
clock tree build 18 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.357,0,0.060,,,,runs/clock_tree.rst
reset feed step 1 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.359,0,0.018,,,,runs/test_release.rst
reset feed step 2 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.352,0,0.018,,,,runs/test_release.rst
reset feed step 3 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.360,0,0.018,,,,runs/test_release.rst
reset feed step 4 (release 1.2 work),osoyoos_corr,3,sign-off timing electrical power,0.358,0,0.019,,,,runs/test_release.rst
release 1.2 (c5b65f4),corr_lane,3,sign-off,0.462,0,0.100,,0,147384,runs/release_1.2.rst
release 1.2 (c5b65f4),osoyoos_corr,3,sign-off,0.358,0,0.019,,0,334401,runs/release_1.2.rst
release 1.2 (c5b65f4),osoyoos_corr_eco,3,sign-off,0.358,0,0.019,,0,336165,runs/release_1.2.rst
spares (0e7dab4 flow),corr_lane,3,sign-off,0.246,0,0.085,,0,151172,runs/spare_cells.rst
spares (0e7dab4 flow),osoyoos_corr_eco,3,sign-off,0.302,0,0.067,,0,343361,runs/spare_cells.rst
metal-only POLARITY (c05ce5f),osoyoos_corr_metal,3,sign-off slack,-1.231,,0.087,,,,runs/metal_polarity.rst
lane grid on TopMetal1 (7120534 flow),corr_lane,3,sign-off,0.234,0,0.103,,0,151343,runs/lane_grid.rst
lane grid on TopMetal1 (7120534 flow),osoyoos_corr,3,sign-off,0.326,0,0.102,,0,338576,runs/lane_grid.rst
lane grid on TopMetal1 (7120534 flow),osoyoos_corr_eco,3,sign-off,0.325,0,0.101,,0,340296,runs/lane_grid.rst
lane grid on TopMetal1 (7120534 flow),osoyoos_corr_metal,3,sign-off,-0.852,,0.106,,0,340296,runs/lane_grid.rst
clock trees on the lane grid (28d5dec flow),corr_lane,3,sign-off,0.403,0,0.110,,0,150873,runs/grid_clock_trees.rst
clock trees on the lane grid (28d5dec flow),osoyoos_corr,3,sign-off,0.398,0,0.135,,0,342330,runs/grid_clock_trees.rst
clock trees on the lane grid (28d5dec flow),osoyoos_corr_eco,3,sign-off,0.397,0,0.135,,0,344070,runs/grid_clock_trees.rst
clock trees on the lane grid (28d5dec flow),osoyoos_corr_metal,3,sign-off,-0.132,,0.123,,0,344070,runs/grid_clock_trees.rst
lane reset tree and express trees (b2e6e8b flow),corr_lane,3,sign-off,0.613,0,0.107,,0,151163,runs/reset_and_express_trees.rst
lane reset tree and express trees (b2e6e8b flow),osoyoos_corr,3,sign-off,0.346,0,0.074,,0,342363,runs/reset_and_express_trees.rst
lane reset tree and express trees (b2e6e8b flow),osoyoos_corr_eco,3,sign-off,0.346,0,0.074,,0,344103,runs/reset_and_express_trees.rst
lane reset tree and express trees (b2e6e8b flow),osoyoos_corr_metal,3,sign-off,-0.061,,0.074,,0,344103,runs/reset_and_express_trees.rst
clock muxes' gated feeds (66c299b flow),corr_lane,3,sign-off,0.613,0,0.107,,0,151163,runs/mux_feeds.rst
clock muxes' gated feeds (66c299b flow),osoyoos_corr,3,sign-off,0.362,0,0.140,,0,345257,runs/mux_feeds.rst
clock muxes' gated feeds (66c299b flow),osoyoos_corr_eco,3,sign-off,0.362,0,0.090,,0,347004,runs/mux_feeds.rst
clock muxes' gated feeds (66c299b flow),osoyoos_corr_metal,3,sign-off,0.041,0,0.104,,0,347004,runs/mux_feeds.rst
