Runs
====

Slack is in ns at the slow corner with 5% derates, ideal clocks before the
clock tree. Hold before the tree is read at the memory inputs, which wait for
the early clock taps and hold cells. Overflow is of global routing at
placement, and area is the placed cell area with the memories.

=====================================  =======  ==========  =========  ======  =====  ======  ======================  =====  ===========
run                                    commit   level       stage      WNS     TNS    hold    overflow                DRC    area (um2)
=====================================  =======  ==========  =========  ======  =====  ======  ======================  =====  ===========
2026-12-25_first_placement (slice)     85a6b41  caf_slice   placement  +1.054  0.000  -0.716  not measured            --     468,843
2026-12-25_first_placement (top)       85a6b41  kluang_caf  placement  +1.002  0.000  -0.542  12,920 tracks           --     4,227,031
2026-12-25_top_strip (slice)           7c6a90a  caf_slice   placement  +1.082  0.000  -0.716  1 track, free left      --     469,756
2026-12-25_top_strip (top)             7c6a90a  kluang_caf  placement  +0.969  0.000  -0.484  70 tracks, free left    --     4,220,050
2026-12-25_clock_first_cut (slice)     6365cb2  caf_slice   clock      +0.989  0.000  +0.100  --                      --     480,706
2026-12-25_clock_first_cut (top)       6365cb2  kluang_caf  clock      +0.879  0.000  +0.106  --                      --     4,240,508
2026-12-25_top_regions (top)           --       kluang_caf  failed     --      --     --      --                      --     --
=====================================  =======  ==========  =========  ======  =====  ======  ======================  =====  ===========
