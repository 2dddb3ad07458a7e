Route closure at 6 lanes
========================

The placed and clock-tree databases at 6 lanes met timing, but global routing
overflowed and the fixed supply shapes broke the router's rules. These runs
took the design from that state to a routed database with no violation. Every
run used the flow's slow corner with 5% OCV for setup and the fast corner for
hold. Experiments ran in a scratch folder and were judged at global routing.

Cause
-----

The first route stopped at global routing::

    [INFO GRT-9010] 1665 gcell edges exceed the adjusted capacity by 1673 tracks; all have free tracks.
    M6             1209179        400417           33.11%             1 /  0 / 1485

M6 is the only signal layer that crosses a macro column. The grid dropped a
via stack from every M9 strap onto every M4 supply row of its net, a stack
every 0.768 um along each strap, and their M6 pads left about four tracks a
gcell over the macros. The router's check of the floorplan alone showed 61
markers: 46 M8 Min Step and 2 M8 Metal Spacing where the hand-drawn M8 straps
were cut around those stacks and met their pads, and 11 M4 Metal Spacing and
2 Corner Spacing between macros that touched or stood 0.024 um apart.

Fixes
-----

* Each macro joins the grid through M8 stripes over one VDD and one VSS row
  every 27 rows, with a 64-cut via array in the middle of the macro. The
  back-end document (Macro supply) gives the sizing. The M8 straps of the core
  stop at the macro halos and short of these stripes.
* Stacked macros stand at least 0.072 um apart, the spacing of wide M4, and
  the two back-to-back columns 0.108 um.
* Global placement keeps every lane, the window units and the streamers in
  their channels with regions that it drops afterwards. The counts of nets
  whose pins span a macro column had shown lane 5 cells west of the S0 and S1
  column.
* The decoder, which crowded the north strip beside the histogram pins, and
  the level streamer, which read S0 and S1 from the east edge, stand in the
  window channel, which gets a second base width for the two pin edges that
  face it.
* The ready path from the reset synchronizer, which failed at 8 lanes, met
  here with no change to the flow (see below).
* The 18 ps hold margin at the SRAM clock pins moved from the flow into the
  functional SDC, as 26 ps of hold uncertainty on those pins.

Global routing
--------------

Each row adds one change to the row above it, unless it is marked as undone.
Overflow is in tracks over the adjusted capacity.

==========================================================  ========  ==========================
change                                                      overflow  where
==========================================================  ========  ==========================
stack on every macro supply row (first route)               1,673     M6 over the columns
M8 stripes over a few rows, via arrays across the macro     99        macro edges, S2 column
regions over whole channels                                 770       cells of no unit packed
                                                                      into the strips at 92%
regions 3 um short of the columns                           226       window channel
routability-driven placement                                368       north strip, decoder
histogram pins 1.5 um apart                                 224       north strip, decoder
decoder and state wrappers in the window region             58        window channel
M6 keeps all its tracks                                     22        window channel
via arrays of 100 cuts                                      147       window channel
window channel sized with the decoder                       5         window channel
density 0.7                                                 11        window channel
M5 and M7 at 0.10                                           6         array ends over S2
via arrays of 80 cuts                                       3         array end over S2
M3 at 0.20 (undone)                                         3         window channel
window cells padded                                         2         array end, corner of H2
M5 and M7 at 0.05                                           2         corner of H2
cells of no channel padded too (undone)                     9         window channel
window channel with two base widths, 2 um margins           1         array end over S2
via arrays of 64 cuts                                       0
==========================================================  ========  ==========================

The last row routed in detail with two violations, both M8 Min Step where a
macro stripe that reaches out to a strap met the core strap end to end. The
core straps now stop 0.08 um short of the stripes.

Detailed routing
----------------

The first full run, on a netlist from a later RTL, routed globally with no
overflow but ended detailed routing with 1,139 violations, 1,002 of them on M6
and all over the S2 and S3 column (line-end keep-out 444, shorts 386, line-end
spacing 146). Counting the nets whose pins span each state column gave 2,161
across S2 and S3 against 1,626 across S0 and S1: the result assembler's writes
into the field macros, the window's east broadcast, the crossbar and the level
streamer's reads of S0 and S1 all cross it. With the level streamer moved to
the window channel, M6 with a share of 0.15 overflowed by 188 tracks over that
column and with 0.10 by 20, so the share stays at 0, and detailed routing
converged to no violation.

=====================  ==============  ================
run                    first full run  final run
=====================  ==============  ================
overflow (tracks)      0               0
router violations      1,139           0
=====================  ==============  ================

Final run
---------

The final run took the committed flow from the netlist through ``make place
cts route eco final`` in 12 minutes on 4 threads, 8 of them in detailed
routing. The ECO stage repaired fast-corner hold (-7.5 ps on the routed
layout) in one round of 286 new or resized cells and rerouted their 504 nets
with no violation.

::

    route: no overflow after global routing
    route: repaired, slow setup WNS 15.8 ps, TNS 0.0 ps, hold WNS 24.0 ps
    route: 0 violations after detailed routing
    final: slow setup WNS 24.0 ps, TNS 0.0 ps, hold WNS 27.4 ps, TNS 0.0 ps
    final: typical setup WNS 122.4 ps, TNS 0.0 ps, hold WNS 16.2 ps, TNS 0.0 ps
    final: fast setup WNS 169.1 ps, TNS 0.0 ps, hold WNS 6.1 ps, TNS 0.0 ps
    final: 0 slew, 0 capacitance and 0 fanout violations

===============================  ==============  ==============  ==============
figure                           slow            typical         fast
===============================  ==============  ==============  ==============
clock insertion delay            347.7 ps        280.7 ps        245.0 ps
clock skew                       40.5 ps         41.0 ps         42.7 ps
===============================  ==============  ==============  ==============

The router's own check of the final database, fixed wires included, found no
marker. The clock, threshold, floorplan and slice checks pass on the final
database, with 17.16% SLVT cells. The hold check at the SRAM inputs with the
functional SDC alone leaves 16.5 ps at the fast corner (``ce_in`` of
``u_state_ram1``), 34.5 ps without the 18 ps margin. The path from the reset
synchronizer to ``hist_tready``, which missed its port budget at 8 lanes, has
73.1 ps of slack at the slow corner here, so the synchronizer keeps its place
beside the reset pin.

Not run: the sign-off command, so static IR drop, DRC and LVS of the GDS, and
the scan shift simulation are unchecked on this layout.

One track over at a macro corner
--------------------------------

Of three routes of the same placement with the clock-buffer stacks of the IR
record in their three forms, two left global routing one track over at one
gcell edge, both at the lower left corner of ``u_hist_ram2``, where the bottom
strip meets that macro's pin edge, and one left none. The router's last extra
iterations did not move it::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    violation type: Horizontal congestion ... capacity:23 usage:23 congestion:1
            bbox = (183.5400, 7.9800) - (184.1100, 8.5500) on Layer -

A copy of the routing stage that went on to detailed routing with such an
edge closed every signal route (the router reached 0 violations at its 17th
pass), and its only faults were three supply spacing faults of the first
stack script. The layer adjustments hold back 5 to 45% of the tracks for
detailed routing, so the stage now lets up to three gcell edges stay one
track over and leaves them to detailed routing, which must end clean. It
prints each edge, and stops on a fourth edge or on two tracks over at one.
The test of that gate on saved congestion reports went on for one and three
edges and stopped for four edges and for two tracks over.
