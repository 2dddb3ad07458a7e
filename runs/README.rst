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
route-6-stacks    6         route    +14.1      0.0    +3.1        1,673     n/a          n/a
route-6-first     6         route    -12.8      -23.6  +7.7        0         1,139        n/a
route-6           6         final    +24.0      0.0    +6.1        0         0            14,334.5 (96,773 cells)
signoff-1         6         signoff  +26.8      0.0    +5.3        0         6 (M7.W.2)   14,074 (sign-off)
final-6           6         signoff  +0.1       0.0    +13.9       0         0            14,235 (98,644 cells)
eco-targets-6     6         final    +15.8      0.0    +15.9       n/a       0            n/a (99,863 cells)
backend-timing-6  6         final    +21.0      0.0    +15.8       0         0            n/a (99,569 cells)
grid-6            6         final    +18.7      0.0    +15.9       0         0            n/a (100,006 cells)
names-6           6         global   -49.3      -3032  +12.0       3         n/a          n/a (89,303 placed)
stacks-6          6         final    +12.5      0.0    +11.2       0         0            n/a
signoff-4         6         signoff  +17.1      0.0    +10.7       0         0            14,376 (100,982 cells)
trunk-6           6         final    +9.9       0.0    +15.1       1         0            n/a
release-1.0       6         signoff  +13.3      0.0    +14.2       1         0            14,228 (99,273 cells)
split-rows-6      6         groute   n/a        n/a    n/a         340       n/a          n/a (88,470 placed)
split-6           6         final    +24.1      0.0    +16.2       0         0            n/a
split-6-rel       6         groute   +20.7      0.0    +12.0       0         n/a          n/a
split-14          6         final    +19.8      0.0    +15.1       0         0            n/a
split-14-rel      6         groute   +18.3      0.0    +12.0       0         n/a          n/a
band-625          6         groute   -34.6      -5556  +2.2        0         n/a          n/a
rel12-grid-625    6         groute   n/a        n/a    n/a         2         n/a          n/a
band-6            6         final    +19.7      0.0    +16.1       0         0            n/a
grade-625-A       6         signoff  -10.9      -69.6  +12.9       0         0            n/a (82,580 synthesized)
grade-625-B       6         signoff  +7.9       0.0    +15.2       0         0            n/a (81,517 synthesized)
patch-trial-2     6         patch    -2044.7    n/a    +7.7        n/a       0            n/a (954 patch cells)
patch-base-2      6         final    -1181.2    -147k  +15.9       n/a       0            n/a (908 patch cells)
base-A            6         groute   n/a        n/a    n/a         1         n/a          n/a (1,920 spare cells)
base-D            6         final    +7.6       0.0    +15.5       0         0            n/a (3,600 spare cells)
base-F            6         final    +11.7      0.0    +15.1       0         0            n/a (106,374 cells)
base-signoff      6         signoff  +15.4      0.0    +14.9       0         0            15,165 (106,374 cells)
patch-cells       6         final    +11.7      0.0    +14.8       n/a       0            n/a (1,005 new cells)
release-1.4       6         signoff  +15.1      0.0    +14.8       n/a       0            15,269 (107,379 cells)
compact-2         6         groute   n/a        n/a    n/a         13        n/a          n/a
compact-12r       6         groute   -7.5       -48.2  +12.0       0         n/a          n/a
compact-14        6         final    +3.2       0.0    +14.8       0         0            n/a (109,443 cells)
compact-record    6         signoff  +7.8       0.0    +14.1       n/a       0            15,537 (109,443 cells)
================  ========  =======  =========  =====  ==========  ========  ===========  =========================

Records: ``sizing.rst`` (the lane count), ``first_placement.rst`` (the first placements),
``route_closure.rst`` (the three route runs), ``signoff_first.rst`` and
``signoff_third.rst`` (the whole sign-off runs), ``ir_drop.rst`` (the IR miss),
``timing_correlation.rst`` (the flow's timing against sign-off's, and the
eco-targets and backend-timing runs), ``ir_drop.rst`` (grid-6, stacks-6 and
trunk-6, with sign-off's IR readings of each), ``equivalence.rst`` (names-6,
the RTL with ``product_carry_q`` numbered from 0, timed after repair at
global route with its overflow allowed), ``route_closure.rst`` (the one-track
overflow of trunk-6, left to detailed routing) and ``signoff_fourth.rst``
(signoff-4, on the layout of stacks-6), and ``release.rst`` (release-1.0, the
release run on the layout of trunk-6), and ``middle_channel.rst`` (the split
columns: split-rows-6 is its run 1, split-6 its run 2 and split-14 its run 14,
the flow of release 1.1; the ``-rel`` rows are the released RTL of release 1.0
through the same flow, judged at global route after repair), and ``speed_grade.rst``
(grade-625-A and grade-625-B, the runs at 625 ps, with sign-off's slack, power,
IR and clock checks), and ``ir_trace.rst`` (the VSS drop at 625 ps: band-625 and
rel12-grid-625 are release 1.2's netlist at 625 ps with the stacks at the pin
bands and with release 1.2's grid, and band-6 is the same netlist with those
stacks at 709.2 ps).
The sign-off rows give sign-off's own slack figures; ``signoff.csv`` holds the
figures that the record check compares. In the route rows WNS, TNS and hold
are the flow's figures after the clock tree (route-6-stacks), after repair on the
global routes (route-6-first) and on the final extracted layout (route-6).
The patch rows are the level ceiling's patch on spare cells, recorded in
``level_ceiling_patch.rst``: patch-trial-2 on the trial base of 90 spare
modules, and patch-base-2 on the base candidate of 144 modules, through the
final stage (TNS -147,474.7 ps). The base rows are runs A, D and F of
``base.rst`` and its sign-off run (base-F with the ECO stage's hold pad, the
base of release 1.4), and patch-cells is release 1.4's patch with new cells on
the rebuilt base, recorded in ``eco.rst``. release-1.4 is the release run of
the patched layout's configuration, recorded in ``release.rst``.
``eco_netlist.rst`` records the reference of the patched layout's equivalence
check, which is no flow run.
The compact rows are the derivative of release 1.5, recorded in
``compact.rst``: its first run that reached global routing, the run at 685
rows that first routed globally with no overflow, the final layout, and its
sign-off run with ``--record``.
