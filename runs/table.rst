Runs
====

Slack is in ns at the slow corner with 5% derates, ideal clocks before the
clock tree. Hold before the tree is read at the memory inputs, which wait for
the early clock taps and hold cells. Routed rows give setup at the slow corner
and hold at the worse of the slow and fast corners, on extracted wires, or on
global routes where the route did not finish. Overflow is of global routing,
and area is the placed cell area with the memories. Sign-off rows give the
sign-off command's slack on the routed layout of the commit named. An entry
in edges counts the gcell edges whose use passes their layer's adjustment
(0.65 on Metal2, 0.5 on Metal3, 0.15 above), as the router reports them;
each of them has free tracks, so no layout from 2.1's release on has an
overflow. "at GR" is the global route after repair.

=====================================  =======  ==========  =========  ======  =======  ======  ======================  =====  ===========
run                                    commit   level       stage      WNS     TNS      hold    overflow                DRC    area (um2)
=====================================  =======  ==========  =========  ======  =======  ======  ======================  =====  ===========
2026-12-25_first_placement (slice)     85a6b41  caf_slice   placement  +1.054  0.000    -0.716  not measured            --     468,843
2026-12-25_first_placement (top)       85a6b41  kluang_caf  placement  +1.002  0.000    -0.542  12,920 tracks           --     4,227,031
2026-12-25_top_strip (slice)           7c6a90a  caf_slice   placement  +1.082  0.000    -0.716  1 track, free left      --     469,756
2026-12-25_top_strip (top)             7c6a90a  kluang_caf  placement  +0.969  0.000    -0.484  70 tracks, free left    --     4,220,050
2026-12-25_clock_first_cut (slice)     6365cb2  caf_slice   clock      +0.989  0.000    +0.100  --                      --     480,706
2026-12-25_clock_first_cut (top)       6365cb2  kluang_caf  clock      +0.879  0.000    +0.106  --                      --     4,240,508
2026-12-25_top_regions (top)           --       kluang_caf  failed     --      --       --      --                      --     --
2026-12-25_route_slice (first route)   --       caf_slice   routed     +0.928  0.000    +0.090  none                    15     --
2026-12-25_route_slice (slice)         895207d  caf_slice   routed     +0.833  0.000    +0.100  1 track, free left      0      484,500
2026-12-25_result_bands (top)          --       kluang_caf  failed     +0.562  0.000    -0.546  215 to 546% at u_map1   --     --
2026-12-25_route_top (top)             895207d  kluang_caf  routed     +1.408  0.000    +0.071  482 tracks, free left   0      4,257,344
2026-12-25_clock_trunks (slice)        9bea66e  caf_slice   routed     +1.028  0.000    +0.098  none                    0      484,556
2026-12-25_clock_trunks (top)          9bea66e  kluang_caf  routed     +0.930  0.000    +0.097  162 tracks, free left   0      4,248,536
2026-12-25_top_ir (top)                4b2d6c6  kluang_caf  routed     +0.932  0.000    +0.054  not read                0      --
2026-12-25_signoff (slice)             9bea66e  caf_slice   sign-off   +1.114  0.000    +0.078  none                    0      484,556
2026-12-25_signoff (top)               962b800  kluang_caf  sign-off   +0.809  0.000    +0.049  122 tracks, free left   0      4,250,374
2026-12-25_slice_feed (slice)          962b800  caf_slice   ir only    --      --       --      --                      --     --
2026-12-25_pin_order (slice)           bf94af1  caf_slice   placement  +0.858  0.000    -0.702  not measured            --     471,398
2026-12-25_pin_order (top)             bf94af1  kluang_caf  placement  +1.131  0.000    -0.544  198 tracks, free left   --     4,232,278
2026-12-25_clock_balance (top)         59560bb  kluang_caf  routed     +1.228  0.000    +0.050  not read                0      --
2026-12-25_trunk_tapers (slice)        68f2977  caf_slice   routed     +1.015  0.000    +0.076  not read                0      --
2026-12-25_peak_power (slice)          0409676  caf_slice   sign-off   +0.836  0.000    +0.056  not read                0      483,507
2026-12-25_peak_power (top)            0409676  kluang_caf  sign-off   +0.656  0.000    +0.059  not read                0      4,255,034
2026-12-25_spare_cells (slice)         78ce30a  caf_slice   sign-off   +0.900  0.000    +0.078  not read                0      488,413
2026-12-25_spare_cells (top)           78ce30a  kluang_caf  sign-off   +0.557  0.000    +0.022  not read                0      4,267,114
2026-12-25_spare_cells (top, merged)   935791f  kluang_caf  sign-off   +0.661  0.000    +0.029  not read                0      4,267,228
2026-12-25_tap_em (top)                e823958  kluang_caf  routed     +0.798  0.000    +0.039  not read                0      --
2026-12-25_release_1_1 (slice)         a720d99  caf_slice   sign-off   +0.900  0.000    +0.078  not read                0      488,413
2026-12-25_release_1_1 (top)           a720d99  kluang_caf  sign-off   +0.661  0.000    +0.029  not read                0      4,267,228
2026-12-25_abort_eco (slice)           96394c4  caf_slice   sign-off   +0.900  0.000    +0.078  not read                0      488,413
2026-12-25_abort_eco (top, first)      96394c4  kluang_caf  sign-off   -1.609  -1.61    --      not read                --     4,267,228
2026-12-25_abort_eco (top)             928ee3e  kluang_caf  sign-off   +0.654  0.000    +0.029  not read                --     4,267,228
2026-12-25_abort_eco (top, M2-M3)      fc25971  kluang_caf  sign-off   +0.660  0.000    +0.029  not read                --     4,267,228
2026-12-25_release_1_2 (slice)         6b5fc8a  caf_slice   sign-off   +0.900  0.000    +0.078  not read                0      488,413
2026-12-25_release_1_2 (top)           6b5fc8a  kluang_caf  sign-off   +0.660  0.000    +0.029  not read                0      4,267,228
2026-12-26_grade_150_trial (slice)     4da19a3  caf_slice   placement  +0.499  0.000    -0.705  not measured            --     478,897
2026-12-26_grade_150_trial (top)       4da19a3  kluang_caf  placement  -0.332  -13.490  -0.504  263 congested edges     --     4,249,299
2026-12-26_grade_150_trial (slice)     4da19a3  caf_slice   clock      +0.580  0.000    +0.100  --                      --     489,428
2026-12-26_grade_150_trial (top)       4da19a3  kluang_caf  clock      +0.031  0.000    +0.070  --                      --     4,269,261
2026-12-26_grade_150_trial (slice)     4da19a3  caf_slice   routed     +0.623  0.000    +0.102  not read                0      490,295
2026-12-26_grade_150_trial (top)       4da19a3  kluang_caf  routed     +0.169  0.000    +0.098  not read                0      4,272,082
2026-12-26_signoff_2_0 (slice)         93cbcef  caf_slice   sign-off   +1.112  0.000    +0.080  not read                0      --
2026-12-26_signoff_2_0 (top)           93cbcef  kluang_caf  sign-off   +0.621  0.000    +0.051  not read                0      --
2026-12-26_full_pass_150 (slice)       cad13b8  caf_slice   placement  +0.443  0.000    --      not read                --     --
2026-12-26_full_pass_150 (top)         cad13b8  kluang_caf  placement  +0.484  0.000    --      57 edges, free tracks   --     --
2026-12-26_full_pass_150 (slice)       cad13b8  caf_slice   routed     +0.517  0.000    +0.103  not read                0      --
2026-12-26_full_pass_150 (top)         cad13b8  kluang_caf  routed     +0.428  0.000    +0.079  not read                0      --
2026-12-26_full_pass_150 (slice)       cad13b8  caf_slice   sign-off   +0.466  0.000    +0.075  not read                0      --
2026-12-26_full_pass_150 (top)         cad13b8  kluang_caf  sign-off   -0.314  -3.347   +0.050  not read                0      4,302,261
2026-12-26_closure_150 (slice)         e032218  caf_slice   placement  +0.432  0.000    --      not read                --     --
2026-12-26_closure_150 (top)           e032218  kluang_caf  placement  +0.090  0.000    --      127 edges, free tracks  --     --
2026-12-26_closure_150 (slice)         e032218  caf_slice   routed     +0.277  0.000    +0.092  not read                0      --
2026-12-26_closure_150 (top)           e032218  kluang_caf  routed     +0.353  0.000    +0.107  not read                0      --
2026-12-26_closure_150 (slice)         e032218  caf_slice   sign-off   +0.829  0.000    +0.071  not read                0      495,515
2026-12-26_closure_150 (top)           e032218  kluang_caf  sign-off   +0.526  0.000    +0.046  not read                0      4,319,897
2026-12-26_release_2_0 (slice)         3ea584b  caf_slice   sign-off   +0.829  0.000    +0.071  not read                0      495,515
2026-12-26_release_2_0 (top)           3ea584b  kluang_caf  sign-off   +0.526  0.000    +0.046  not read                0      4,319,897
2026-12-26_strip_placement_2_1 (top)   trial    kluang_caf  placement  -2.653  --       --      failed, 1,306 nets/951  --     --
2026-12-26_full_pass_2_1 (top), 1      bc86695  kluang_caf  sign-off   -4.172  468.9    -0.952  not read                --     4,235,869
2026-12-26_full_pass_2_1 (top), 3      71562da  kluang_caf  sign-off   -0.185  0.185    +0.021  not read                0      4,233,443
2026-12-26_full_pass_2_1 (top)         c9c904b  kluang_caf  placement  +0.385  0.000    -0.546  527 edges, free tracks  --     4,205,390
2026-12-26_full_pass_2_1 (slice)       c9c904b  caf_slice   sign-off   +0.829  0.000    +0.071  not read                0      495,515
2026-12-26_full_pass_2_1 (top)         c9c904b  kluang_caf  sign-off   +0.191  0.000    +0.068  not read                0      4,228,771
2026-12-26_closure_2_1 (slice)         afbfa80  caf_slice   sign-off   +0.829  0.000    +0.071  not read                0      --
2026-12-26_closure_2_1 (top)           afbfa80  kluang_caf  sign-off   +0.519  0.000    +0.084  not read                0      --
2026-12-26_release_2_1 (top)           553d42d  kluang_caf  placement  +0.350  0.000    -0.597  460 edges, free         --     4,216,140
2026-12-26_release_2_1 (top)           553d42d  kluang_caf  routed     +0.553  0.000    +0.098  582 edges at GR, free   0      4,233,629
2026-12-26_release_2_1 (slice)         553d42d  caf_slice   sign-off   +0.829  0.000    +0.071  not read                0      --
2026-12-26_release_2_1 (top)           553d42d  kluang_caf  sign-off   +0.519  0.000    +0.084  not read                0      --
2026-12-26_full_pass_2_2 (slice)       22fb75a  caf_slice   placement  +0.421  0.000    -0.577  none; 5 edges at GR     --     458,423
2026-12-26_full_pass_2_2 (top)         22fb75a  kluang_caf  placement  +0.345  0.000    -0.616  775 edges, free         --     4,070,627
2026-12-26_full_pass_2_2 (slice)       22fb75a  caf_slice   sign-off   +0.636  0.000    +0.064  not read                0      474,727
2026-12-26_full_pass_2_2 (top)         22fb75a  kluang_caf  sign-off   +0.275  0.000    +0.074  not read                0      4,092,091
2026-12-26_slice_route_2_2 (slice)     0d1240b  caf_slice   routed     +0.545  0.000    +0.098  none                    0      469,059
2026-12-26_slice_route_2_2 (slice)     0d1240b  caf_slice   sign-off   +0.657  0.000    +0.095  none                    0      --
2026-12-26_release_2_2 (slice)         2e167d7  caf_slice   placement  +0.421  0.000    -0.577  none                    --     458,423
2026-12-26_release_2_2 (top)           2e167d7  kluang_caf  placement  +0.253  0.000    -0.489  1,097 edges, free       --     4,084,353
2026-12-26_release_2_2 (slice)         2e167d7  caf_slice   routed     +0.545  0.000    +0.098  none                    0      469,059
2026-12-26_release_2_2 (top)           2e167d7  kluang_caf  routed     +0.142  0.000    +0.107  1,960 edges at GR        0      4,103,049
2026-12-26_release_2_2 (slice)         2e167d7  caf_slice   sign-off   +0.657  0.000    +0.095  none                    0      --
2026-12-26_release_2_2 (top)           2e167d7  kluang_caf  sign-off   +0.235  0.000    +0.081  1,960 edges at GR        0      --
2026-12-27_release_2_3 (top, first)    0e4408d  kluang_caf  routed     +0.297  0.000    +0.101  2,863 edges at GR       0      4,102,194
2026-12-27_release_2_3 (top)           4508fab  kluang_caf  placement  +0.342  0.000    -0.567  962 edges, free         --     4,077,437
2026-12-27_release_2_3 (top)           4508fab  kluang_caf  routed     +0.297  0.000    +0.101  2,863 edges at GR       0      4,102,194
2026-12-27_release_2_3 (top)           4508fab  kluang_caf  sign-off   +0.361  0.000    +0.084  2,863 edges at GR       0      --
=====================================  =======  ==========  =========  ======  =======  ======  ======================  =====  ===========
