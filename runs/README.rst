Runs
====

Each row is one run of the flow that decided something. The figures are the
flow's own reports at the stage reached: WNS, TNS and hold at the slow corner
(hold at the fast corner once the clock tree is built), global-route overflow,
router DRC count and standard-cell area.

================  ========  =======  =========  =====  ==========  ========  ===========  =========================
run               LANES     stage    WNS (ps)   TNS    hold (ps)   overflow  DRC          cell area (um2)
================  ========  =======  =========  =====  ==========  ========  ===========  =========================
first-place-8     8         place    0.0        0.0    n/a         n/a       n/a          16,416.7 (106,437 cells)
================  ========  =======  =========  =====  ==========  ========  ===========  =========================

Records: ``sizing.rst`` (the lane count).
