Runs
====

Each row is one run of the flow that decided something. The figures are the
flow's own reports at the stage reached: WNS, TNS and hold at the slow corner
(hold at the fast corner once the clock tree is built), global-route overflow,
router DRC count and standard-cell area.

================  ========  =======  =========  =====  ==========  ========  ===========  =========================
run               LANES     stage    WNS (ps)   TNS    hold (ps)   overflow  DRC          cell area (um2)
================  ========  =======  =========  =====  ==========  ========  ===========  =========================
first-place-8     8         place    +19.5      0.0    n/a         n/a       n/a          16,416.7 (106,437 cells)
place-6           6         place    +34.8      0.0    n/a         n/a       n/a          13,298.3 (86,109 cells)
================  ========  =======  =========  =====  ==========  ========  ===========  =========================

Records: ``sizing.rst`` (the lane count), ``first_placement.rst`` (the first placements).
