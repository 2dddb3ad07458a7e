Compact derivative
==================

Release 1.5 lays out release 1.4's function, synthesized afresh from the
ECO's copy, in an outline for at least 70% starting utilization (floorplan,
*Compact derivative*). The outline came out at 683 rows of 4,636 sites, a
core of 250.344 x 184.410 um, 70.01%. Each run below is ``make compact`` (or
a trial folder of it, ``COMPACT_DIR``) from synthesis to global routing, and
the global-routing stage stops on any overflow before it repairs. The figures
are the flow's own lines: the placement stage's setup WNS with ideal clocks,
the clock tree stage's slow setup WNS, and the overflow that ended global
routing.

First placement
---------------

The block's rule (a base of 14.58 um a channel, two for the window, the rest
by unit area) left 31.1 um to share and gave lanes B and D 22.41 um. Global
placement stopped at once::

    Utilization 103.908 % exceeds 100% in region lanes1.

The derivative's channels are shared by equal density in the lane regions
since (run 2 onwards, floorplan document).

Runs
----

===  ====================================================  ==========  ==========  =====================================
run  change                                                place WNS   tree WNS    global routing
===  ====================================================  ==========  ==========  =====================================
1    the block's channel rule                              stopped     --          --
2    channels by density, 1 um margins both sides,         -68.4 ps    -93.0 ps    13 edges, 1 track, horizontal, in
     histogram pins at 0.24 um                                                     lanes C at mid height (x = 153.3)
3    lane columns between M9 straps, reset register        -22.9 ps    -83.3 ps    1 edge, 1 track, vertical, at S3's
     fixed in the window channel                                                   clock gate
4a   run 3, east channel at the strap minimum and the      -6.9 ps     -30.6 ps    2 edges, up to 2 tracks, vertical,
     window 1.6 um wider                                                           at the mouth of S2
4b   run 3, mouth blockages of S2 and S3 kept through      -30.6 ps    -54.7 ps    4 edges, 1 track: 3 horizontal in
     the placement stage                                                           lanes C at mid height, 1 vertical
                                                                                   at the mouth of S3
4c   runs 4a and 4b together                               -27.3 ps    -68.9 ps    2 edges, 1 track, vertical, at S3's
                                                                                   clock gate
5d   after the review: the 2 um margin on the pin side     0.0 ps      -39.1 ps    10 edges, 1 track, horizontal, in
     of each column and none on the back, mouths kept                              lanes C at mid height (x = 151.1
                                                                                   and 153.3)
5e   run 5d, M3 adjustment 0.15                            0.0 ps      -39.1 ps    7 edges, up to 2 tracks, the same
6    run 5d, lane columns split at the middle channel      0.0 ps      -40.4 ps    3 edges, 1 track, vertical, beside
                                                                                   the clock gates of S0 and S2
7    run 6, M3 adjustment 0.15                             0.0 ps      -40.4 ps    4 edges, 1 track, the same places
8h   run 7, east channel at the strap minimum, window      0.0 ps      -14.2 ps    1 edge, 2 tracks, vertical, in the
     1.6 um wider                                                                  halo at S2's upper corner
8i   run 8h, histogram pins at 0.264 um, window 38.6 um    0.0 ps      -43.4 ps    3 edges, up to 2 tracks, the same
9j   run 8h, mouth blockages 30 rows high                  0.0 ps      -41.8 ps    3 edges, up to 2 tracks, one at
                                                                                   S2's corner
9l   run 7, mouth blockages 30 rows high                   -25.1 ps    -60.0 ps    1 edge, 1 track, vertical, beside
                                                                                   S0's clock gate
10m  run 7, M5 and M7 adjustment 0                         0.0 ps      -40.4 ps    2 edges, 1 track, beside S2's gate
10n  run 7, macro clock gates 5.5 um out                   -2.1 ps     -40.4 ps    1 edge, 1 track, vertical, at the
                                                                                   edge of S2's pin band
11o  runs 10m and 10n together                             -2.1 ps     -40.4 ps    1 edge, 1 track, horizontal, in
                                                                                   S2's halo at the middle channel
11p  run 11o, east channel at the strap minimum            0.0 ps      --          4 edges, 1 track
12s  run 11o at 69%                                        0.0 ps      -42.9 ps    none; repaired -28.1 ps, TNS
                                                                                   -216.7 ps (lane 3's updater)
12r  run 11o at 685 rows (70.01%, 4,622 sites)             0.0 ps      -19.7 ps    none; repaired -7.5 ps, TNS
                                                                                   -48.2 ps (``reset_q`` to
                                                                                   ``field_tvalid``)
13   run 12r, straps 0.3 um west                           -27.1 ps    -67.0 ps    1 edge, 1 track, beside S1's pin
                                                                                   band
13t  run 12r, straps 0.4 um west                           0.0 ps      -15.5 ps    1 edge, 1 track
13u  run 12r, straps 1.5 um east                           0.0 ps      -18.4 ps    10 edges, 1 track
13w  run 12r, straps 1.0 um west                           -2.8 ps     -23.4 ps    5 edges, 1 track
===  ====================================================  ==========  ==========  =====================================

Each run's placement WNS is the worst path with ideal clocks, and the tree
stage's is before the port budgets are read again on the built tree, which
global routing does. Until run 6 the worst path at every stage ran from the
reset synchronizer's ``reset_q`` to ``field_tvalid``.

Each trial folder of run 4 to run 12 (``build/compact_a`` and so on) was made
with ``COMPACT_DIR`` and ``COMPACT_EXTRA`` on make's command line. Run 4b first
stopped in the placement check, since the taps and clock gates under the kept
blockages counted as overlaps. The blockages now go after legalization and
before the check.

Classes and fixes
-----------------

Channel share
    The block's rule gives every channel a base, and at 70% the bases left
    the two-lane regions overfull (run 1). Equal density in the lane regions
    (run 2) placed at 74 to 76%.

Reset synchronizer
    ``reset_q`` drives every sync reset through a buffer tree that repair
    builds later. The placer left the net out and drew the register to the
    reset pin at the southwest corner, 235 um from ``field_tvalid``. Fixed at
    the middle of the window channel (run 3), the path went from -68.4 ps to
    -22.9 ps at placement, and it stood at -7.5 ps after repair at global
    routing in run 12r, which the ECO stage has left to close.

Lane C at mid height
    The nets between the channels cross the narrow lane channels at the middle
    channel's height. In lanes C, lane 3's histogram column stood there, first
    under a VSS strap and its stack line (run 2), then between two straps
    (runs 4b, 5d and 5e). Splitting every column at the middle channel (run 6)
    removed these overflows.

Corners of the state macros
    From run 3 on, one or two tracks were short at the upper corner of S0 or
    S2 or at their clock gates, where the window's nets climb into the middle
    channel past the pin bands' line of supply stacks and the gates' own
    stacks. Wider windows (runs 8h, 8i), taller mouth blockages (runs 9j, 9l),
    more global-routing capacity (runs 5e, 7, 10m) and gates moved to 5.5 um
    (run 10n) each moved the miss without removing it. The margins on the pin
    side (run 5d) removed the timing loss that the 1 um margins caused at
    placement (-22.9 ps to 0.0 ps). Two more rows (run 12r) widen the middle
    channel by 0.54 um and route with no overflow at 70.01%. Run 12s at 69%
    also routed, but left lane 3's updater 28 ps short, so the outline stays
    at 70%.

Detailed routing of run 12r
---------------------------

The first detailed routing of run 12r ended with 1,160 violations, 1,146 of
them V8 cut spacing on VSS along the strap at x = 33.654 um. That strap covers
both the ends of the rails west of H1 and H1's edge. The grid had put a V8
array where the strap crosses each rail's M8 strap, since no rail reaches the
strap's centre, and also a stack on each rail end under the strap's edge, and
the grid joins H1's and H5's M8 stripes to the strap across its whole width.
An array rule that left out crossings with a stack under any part of the strap
(run 13, in the derivative's folder) left 40 violations at the same strap, the
rails' stacks against the macro stripes' arrays (26 cut spacing, 12 M8
minimum step, 2 cut short), and changed the placement enough that global
routing overflowed by one track.

Moving the straps off the rail ends, by -0.3, -0.4, +1.5 and -1.0 um (runs
13, 13t, 13u and 13w), also moved the placement, and global routing overflowed
again, by one track at 1 to 10 edges. The grid of run 12r therefore stays as
the floorplan stage builds it, and the routing stage, before detailed
routing, drops a rail's stack wherever its V8 via stands on a larger V8 via of
the same net (292 VSS stacks, all at that strap). Those rails keep their M8
straps and their stacks on the other straps. The block has no such place, and
its routing stage drops nothing.

Final layout
------------

Run 14 is run 12r with that stage and an ECO stage that, after its first
round, swaps the LVT cells of the paths still short for their SLVT twins when
repair leaves setup below zero. Repair keeps each cell's threshold, and in
run 12r its second and third rounds left lane 5's updater at -2.6 ps with
nothing changed. The ECO stage may now take five rounds. The block's own ECO
stage met its targets in two rounds and is unchanged.

=======================  ===========================  ===========================
stage                    slow setup WNS / TNS         hold WNS (fast)
=======================  ===========================  ===========================
global route, repaired   -7.5 ps / -48.2 ps           +12.0 ps
detailed route           -2.9 ps / -10.9 ps           +9.9 ps
ECO round 1              -5.0 ps                      +14.8 ps
ECO round 2              -1.5 ps (409 cells swapped)  +14.8 ps
ECO round 3              +3.2 ps (30 cells swapped)   +14.8 ps
ECO rounds 4 and 5       +3.1 ps (25 and 15 swapped)  +14.8 ps
final, round 3 kept      +3.2 ps / 0.0                +14.8 ps
=======================  ===========================  ===========================

Rounds 4 and 5 gained nothing, and the stage keeps its best round. The worst
path is lane 5's updater, from ``valid_q[2]`` through the filter product's
adder tree to ``filter_product_q[21]``, with its launch clock 14 ps later than
its capture clock. The derivative's final DEF from the derivative's folder
equals run 14's trial folder byte for byte (SHA-256 ``32ad5de0...``). The
flow's figures read up to 4 ps more setup slack than sign-off at the slow
corner (back-end notes), so the 3.2 ps are judged by sign-off alone.

Final netlist proof
-------------------

``make equiv-compact`` proves the derivative's final netlist equal to the
changed RTL, as ``make equiv-final`` does the base's, and CI runs it within
``make final-equiv``. It was run on the derivative rebuilt by ``make compact``
from an empty build with the scripts of the commit that adds this record
(its only change to a layout script is a comment in the global-routing
script), on a new machine at 4 threads. The
flow's final figures were those of run 14 (slow setup +3.2 ps, fast hold
+14.8 ps), and the final DEF equalled the signed-off one (SHA-256
``32ad5de0...``).

::

    equiv: writing build/equiv_compact/place.v from build/zone_optimizer_compact/place.odb
    equiv: 8565 tap, filler and decap cells without pins dropped
    equiv: the RTL synthesizes to build/zone_optimizer_compact/synth.v
    equiv: PASS, place.v equals the RTL (49 s)
    equiv: PASS, final.v equals the placed netlist, and so the RTL (4 s)

The target took 56 s of wall time. The synthesized netlist, proved alone
against the changed RTL with ``make compact-equiv
NETLIST=build/zone_optimizer_compact/synth.v EQUIV_DIR=build/equiv_compact``, was equivalent in 51 s.

Given a copy of the final netlist with ``g_lane[1].u_updater._2215_`` made an
OR2 instead of an AND2 (``FINAL_NETLIST=``), the paired proof ended
"NOT-EQUIVALENT (exit 1)" in 4 s, its diagnosis named ``_2215_`` as the first
suspect, and the target failed with exit 2.

An export of commit ``57e26e6`` without history passed CI (``.ci/run`` with
an empty ``HOME``, "ci: 14 passed, 0 failed", 1,629 s). Its final-equiv step
printed, for the derivative:

::

    equiv: PASS, place.v equals the RTL (48 s)
    equiv: PASS, final.v equals the placed netlist, and so the RTL (3 s)

The export's three final DEFs had the signed-off SHA-256 figures: base
``4f64e518...``, patched layout ``055b90a1...`` and derivative
``32ad5de0...``.
