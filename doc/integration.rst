Integration
===========

The zone optimizer is one flat ASAP7 hard macro, ``zone_optimizer``, clocked
at 1.6 GHz (625.0 ps) from a single pin at its southwest corner. It contains
107,379 standard cells, not counting fill, decap and tap cells, and 16 SRAM
macros. Of these, 3,600 are spare cells in 144 modules over the channels, of
which the level ceiling's change uses 20 flops (floorplan, Spare cells). It takes histograms on its north edge, drives its two output streams
on its east edge and has its clock, reset and scan pins on its south edge. It
is supplied through its own M9 straps, which the chip feeds from its bumps.
The ports and their behaviour are given in the interface document. This guide
tells you how to place, connect, time and supply the block at the chip.

Release 1.4 adds the register ``level_max`` at address 0x5E (interface
document, Registers): 10 bits, reset value 1,023, applied from the next frame
start, which limits the zone levels that an update pass stores. At its reset
value every output equals release 1.3's. The block's ports, pins, outline,
budgets and supply are those of release 1.3. The layout is release 1.4's base,
which lacks ``level_max``, with the change added by an ECO that kept every
base cell in its place (back-end notes, *Patch with new cells* and *The ECO and
its sign-off*). The base's sources are the repository's own, and the change
lives in ``eco/``.

The figures here come from the patched layout that ``make eco`` builds in
``build/zone_optimizer_eco`` (final DEF SHA-256 ``055b90a1...``, the same file
as at the release candidate ``52a448f``), unless the text names another
source. They were measured from its final layout, its views and their logs,
and its sign-off run with ``--record`` gives the power and IR figures. The
final timing report comes from the final stage, which reads the constraints
on the extracted wires. ``make signoff`` writes the views from the patched
layout, so check the figures against the views and logs that you receive.

Block and outline
-----------------

The block is a rectangle of 280.962 x 188.730 um with its origin at its lower
left corner. The core is 276.642 x 184.410 um and sits 2.16 um inside the die
on every side, a margin that holds the pins. You may place the block in any
orientation that keeps the clock pin near the display PLL. Rows, tracks and
the power grid inside are the block's own.

Hand-off views
--------------

``make views`` writes every view into ``views/`` under the layout folder
(``build/zone_optimizer/views`` by default; ``make signoff`` writes the
release's into ``build/zone_optimizer_eco/views``) and reads each one back
once it is written. A view that does not read back fails the target.

================================  =======================================  ===============================================
file                              use                                      how it is made
================================  =======================================  ===============================================
``zone_optimizer.gds``            layout for the chip's GDS merge          the final GDS, the routed layout merged with
                                                                           the kit's cell layouts. The SRAM cells are
                                                                           empty (see SRAM macros)
``zone_optimizer.lef``            abstract for floorplanning and routing   written from the final layout, with every layer
                                                                           in use blocked over the whole die
``zone_optimizer_slow.lib``,      timing views at SS 0.63 V 100 C,         an extracted timing model of the final layout
``_typical.lib``, ``_fast.lib``   TT 0.7 V 25 C and FF 0.77 V 0 C          with its extracted wires, one session for each
                                                                           corner, from ``func.sdc`` without
                                                                           ``set_driving_cell``
``zone_optimizer.v``              final netlist                            the final layout's netlist, without fill,
                                                                           decap and tap cells
``zone_optimizer.spef``           parasitics of that netlist               extracted from the final layout
``func.sdc``, ``shift.sdc``       constraints of the two modes             the project's constraints with the reference
                                                                           register named and the clock propagated
``slices/``                       slice placement of a rebuilt netlist     the flow's slice script, its check and a set-up
                                                                           that takes a loaded floorplan
``zone_optimizer_power.toml``     power model of the grid                  supply straps and macros from the final DEF,
                                                                           bump sites from the power source script, power
                                                                           from the sign-off run of the same layout
``logs/``                         logs of the sessions and read-backs      the SDC of the timing views is kept here too
================================  =======================================  ===============================================

=================================  ============================================================  ==========================
read-back                          what it holds                                                 on this layout
=================================  ============================================================  ==========================
abstract and timing views          the LEF and the three Liberty files load together in a        300 of 300 pins, latest
                                   fresh session, every signal pin of the LEF is in each view    arc 310.52, 238.32 and
                                   with the same direction, and the latest clock tree arc        203.22 ps, passed
                                   falls from slow to typical to fast
netlist, constraints, parasitics   in a fresh session at the slow corner, each mode's SDC        setup +9.82 ps against
                                   sources and calls nothing outside itself, every pin it names  +9.8 (func) and +387.99
                                   exists, and setup slack is within 1.0 ps of the final         against +388.0 (shift),
                                   report's for that mode                                        passed
GDS                                one top cell, named as the LEF macro, whose extent and die    outline equal, 300 of 300
                                   boundary are the LEF outline, and a label and a pin shape     pins, passed
                                   of every signal pin where the LEF has it
=================================  ============================================================  ==========================

Pins
----

Every signal pin stands on the die edge. Each stream is one group in bus
order, so a neighbour can run its wires to the block without crossing them.
Position k of a group (k = 0, 1, 2 and so on along the edge, west to east on
the north edge and south to north on the east edge) holds:

=========  ==================  ================================================
position   pin                 layer
=========  ==================  ================================================
0          ``*_tvalid``        lower layer of the edge (M5 north, M4 east)
1          ``*_tlast``         upper layer of the edge (M7 north, M6 east)
2          ``*_tready``        lower layer
3 + b      ``*_tdata[b]``      lower layer for even k, upper layer for odd k
=========  ==================  ================================================

Position k stands at the group's start plus k pitches, moved to the nearest
track of its layer, which moves it by at most 0.024 um on M4 and M5 or 0.032
um on M6 and M7. The start lies off the tracks, so the first pin stands up to
that far from it. On the final layout:

=====  ============================================  ========  ================================================
edge   ports                                         layers    position and order
=====  ============================================  ========  ================================================
south  ``clk``                                       M5        x = 2.652 um, at the southwest corner
south  ``rst_n``                                     M5        x = 3.612 um, 0.96 um east of ``clk``
south  ``scan_in[k]``, ``scan_out[k]``               M5        a pair for each chain, ``scan_out[k]`` 0.96 um
                                                               east of ``scan_in[k]``, in chain order from
                                                               ``scan_in[0]`` at x = 10.332 um to
                                                               ``scan_out[15]`` at x = 270.636 um, 17.28 to
                                                               17.33 um from pair to pair
south  ``scan_en``                                   M5        x = 142.860 um, between chains 7 and 8
north  ``hist_*`` (131 pins)                         M5, M7    pitch 0.288 um from a start at x = 105.474 um,
                                                               ``hist_tvalid`` at x = 105.468 um to
                                                               ``hist_tdata[127]`` at x = 142.908 um, over the
                                                               window channel
east   ``field_*`` (67 pins)                         M4, M6    pitch 0.576 um from a start at y = 36.180 um,
                                                               ``field_tvalid`` at y = 36.204 um to
                                                               ``field_tdata[63]`` at y = 74.220 um
east   ``level_*`` (67 pins)                         M4, M6    pitch 0.576 um from a start at y = 75.348 um,
                                                               ``level_tvalid`` at y = 75.372 um to
                                                               ``level_tdata[63]`` at y = 113.388 um, centred
                                                               on the middle channel
west   none
=====  ============================================  ========  ================================================

The floorplan check holds each group to this order, its layers and its pitch
on every layout, and the LEF gives every pin's shape.

The supply pins are the M9 straps (see Power).

Clock
-----

``clk`` drives the block's own tree, which reaches every register and the 16
SRAM clock pins, 13,996 sinks in all, the 288 spare flops among them. Its trunk runs from a root buffer beside
the pin up the west lane channel to the middle channel and east along it at
y = 94.4 um, with a tap buffer in each of the six channels between the macro
columns. No trunk wire crosses a macro. ``make check-clock`` measures the
insertion delay from the ``clk`` pin to every sink on the final layout, with
the late derates of the functional constraints. Use the mean for the chip's
clock balancing, so that the block's registers are clocked with the chip's
registers that exchange data with them.

========  ============  ===========  ==========  ======
corner    earliest      mean         latest      skew
========  ============  ===========  ==========  ======
slow      291.7 ps      308.3 ps     333.6 ps    41.9 ps
typical   232.2 ps      244.0 ps     258.4 ps    26.2 ps
fast      200.0 ps      209.9 ps     220.1 ps    20.1 ps
========  ============  ===========  ==========  ======

The limits are 380 ps of insertion delay and 60 ps of skew. The latest sink
is ``u_state_ram0.u_macro/clk`` at the slow and typical corners and
``u_results.slot_q[73]`` at the fast corner.
Each SRAM macro is clocked through a clock gate beside its clock pin, which
passes only the edges of its accesses, and the measurement counts every edge
as passed. The
timing views carry the same tree as the minimum and maximum clock tree path
arcs of ``clk``.

Port timing
-----------

The functional budgets are 320 ps on the ``hist_`` stream, 285 ps on
``level_`` and 355 ps on ``field_``, for data and for the ready signal in the
other direction, with minimum delays of 0. They are the same at 625.0 ps as
they were at 709.2 ps. The scan ports have 250 ps in functional mode. In shift mode every port has 2.0 ns in a 5.0 ns period. The
budgets count from the clock pin of one register whose arrival is near the
mean of the tree, and ``func.sdc`` finds it when it is read on the built
tree (``g_lane[5].u_lane.energy_sum_q[10]$_DFF_P_/CLK`` on this layout). Its
clock arrives 266.0 ps (early) to 308.2 ps (late) after the edge at ``clk`` at
the slow corner, where the mean is 308.3 ps.

The SDC launches each input at the reference register's late arrival plus
the budget, and captures each output at its early arrival, less the 21 ps of
setup uncertainty and plus the credit for the clock path that the output's
register shares with it, less the budget. ``make port-timing`` reports the
worst path through each port group at the slow corner, on the final layout,
as the SDC reads it. The times count from the edge at the ``clk`` pin.

===========================  ========  ================================================  ========
ports                        budget    the SDC at the port, after the ``clk`` edge       slack
===========================  ========  ================================================  ========
``hist_tdata/tvalid/tlast``  320 ps    arrives by 628.2 ps                               +21.8 ps
``level_tready``             285 ps    arrives by 593.2 ps                               +39.3 ps
``field_tready``             355 ps    arrives by 663.2 ps                               +14.2 ps
``hist_tready``              320 ps    valid at 547.6 ps, required by 560.2 ps           +12.6 ps
``level_*`` outputs          285 ps    valid by 568.3 ps, required by 607.6 ps           +39.4 ps
``field_*`` outputs          355 ps    valid by 512.3 ps, required by 525.2 to 531.1 ps  +12.9 ps
===========================  ========  ================================================  ========

The slacks are the flow's. Sign-off reads the worst input path, from
``field_tready``, at +15.1 ps. Release 1.1's table counted the outputs'
requirement from the reference register's late arrival with no uncertainty,
which was 35 to 56 ps later than the SDC that you receive. The timing views count from the ``clk`` pin, with
the block's tree in their arcs, and carry no clock uncertainty, so you add the
chip's.

The input hold figures of the slow view reach 192 to 231 ps on the stream
inputs and 171 to 225 ps on ``scan_in`` (each pin's largest table entry), because the block's registers are clocked
that long after the ``clk`` pin. An input must therefore hold its value for
that time after the edge, which the budgets' minimum delay of 0 from the
reference register covers.

Reset
-----

``rst_n`` is active low and asynchronous. It must stay low for at least 4
cycles of ``clk``, and its wire inside the block is bounded to 400 ps, so an
assertion lands within the cycle. The block leaves reset on the second rising
edge of ``clk`` after ``rst_n`` rises. While it is in reset, ``hist_tready``,
``level_tvalid`` and ``field_tvalid`` are low, so no transfer completes. In
the first cycle after reset ``hist_tready`` is high and a header offered then
is accepted. What a reset clears, and what happens to a packet or stream cut
by it, is given in the interface document (Reset).

Scan
----

``scan_en`` high shifts every register except the reset synchronizer's first
stage along 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. ``scan_en`` is
also the test enable of every clock gate, and it must be low in functional
operation. Shift at up to 200 MHz (5.0 ns), with the 2.0 ns input and output
delays of ``shift.sdc``, which times ``scan_en`` to every ``SE`` pin as well.
Deassert it for a capture cycle as the specification's Scan capture section
gives. The chains hold 873 or 874 flops, the spare flops among them. Each
scan flop has only an inverted output, so the chains of 873 flops (0, 3, 6, 9
and 12 on this layout) return the pattern inverted. ``make scan-shift`` writes the order
of each chain and flushes all 16 through the final netlist at 200 MHz.

Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal, and ``VSS``. Its supply
pins are the M9 straps, 1.6 um wide and running north to south over the whole
core, a strap of each net every 10 um and the two nets 5 um apart (28 of each
net). M8 straps and via stacks take them down to the M1 and M2 rails and to
the M4 supply rows of the SRAMs. Extra stacks stand on the rails beside every
SRAM clock gate and clock trunk buffer, one of each net unless the grid
already has one within 1 um, because these buffers draw 40 to 60 uA and each
micron of rail to a stack then costs about 2 mV. The strong buffers of the
clock trees get them too, unless a stack of their net stands within 2 um. A
rail end beside a macro's pin band gets a stack just outside the band where
its net has none near it.
Feed both nets at the bump
sites of the power model, on a 40 um grid for each rail with the ``VSS`` grid
offset by 20 um in both directions, which gives 35 ``VDD`` and 32 ``VSS``
bumps. Each bump feeds the two straps of its net under its 16 um pad.

======================================  ==========================================================
static IR drop, each rail               ``VDD`` 6.34 mV (0.91%) at a zone updater cell at
                                        (81.81, 91.53 um) and ``VSS`` 6.88 mV (0.98%) at a
                                        clock tree buffer at (69.822, 122.58 um), from
                                        sign-off's IR check
limit                                   2% of the supply on each rail, 14 mV
SRAM macros in the analysis             each macro's Liberty power plus 3.0 mW (256x128) or
                                        2.0 mW (256x64), 55.3 mW in all
power at the workload                   104.04 mW at 625.0 ps, from sign-off's power check,
                                        and written into the power model by ``make views``
                                        after it
sources                                 the bump sites of the power model, never whole straps
======================================  ==========================================================

The 2% limit is the block's own share. The drop in the chip's grid and bumps
down to the M9 straps adds to it, so your chip budget must leave room for
both. The worse rail, ``VSS``, leaves 6.2 mV of margin. Note that the SRAMs
take 55.3 mW of the 101.76 mW at the workload, since each is clocked only on
its accesses. The analysis adds the specification's 44.0 mW
for the 16 macros to their power from the kit's typical-only Liberty view, and
the IR check loads the grid the same way, so the power and IR figures are
estimates until real memories are merged.

Routing over the block
----------------------

Inside the block, signals are routed on M2 to M7 and reach M1 only at the cell
pins. The clock tree above its leaves uses M5 to M7. M8 and M9 carry the power
grid only. The abstract blocks M1 to M9 over the whole die, so you must not
route any chip wire across the block, and you reach its signal pins from
outside its outline. The chip's supply reaches the block only at the bump
sites on its M9 straps.

SRAM macros
-----------

The 16 SRAMs are the kit's ``fakeram_256x128`` (12, 16.72 x 84 um) and
``fakeram_256x64`` (4, 16.72 x 42 um). They stand in seven columns, each split
at mid height by the middle channel (y = 86.256 to 102.456 um). The clock,
address and enable pins of every 84 um macro and of the two inner field macros
face that channel. The lower left corners of the outlines are:

============  ===============================================  ===================================  ==================
x (um)        instances (``.u_macro``), south to north         y (um)                               orientation
============  ===============================================  ===================================  ==================
2.160         ``u_hist_ram0``, ``u_hist_ram4``                 2.160, 102.552                       MY, R180
40.588        ``u_hist_ram1``, ``u_hist_ram5``                 2.160, 102.552                       MY, R180
86.198        ``u_state_ram0``, ``u_state_ram1``               2.160, 102.552                       MY, R180
145.470       ``u_state_ram2``, ``u_state_ram3``               2.160, 102.552                       R0, MX
183.898       ``u_hist_ram2``, ``u_hist_ram6``                 2.160, 102.552                       R0, MX
229.508       ``u_hist_ram3``, ``u_hist_ram7``                 2.160, 102.552                       R0, MX
246.336       ``u_field_ram0``, ``1``, ``2``, ``3``            2.160, 44.256, 102.456, 144.552      MY, MY, R180, R180
============  ===============================================  ===================================  ==================

The kit gives them no layout, only an abstract, so the GDS holds an empty cell
of each name where the macros stand. The routing reaches their pins, but a DRC
or LVS run on the block's GDS cannot check the memories, and you must merge
real memories in their place before tape-out, which changes timing and power.

The kit also gives them a typical Liberty view only. Every corner times them
with it, derated by 10%, so every timing figure that rests on an SRAM path is
an estimate. In the timing views that is the clock tree arcs and the minimum
period of ``clk``, which are marked as estimates in the files. No port has a
path from or to an SRAM. The kit's simulation model ORs each write into the
old word, so simulate the netlist with the project's own SRAM models in the
testbench folder.

Compact derivative
------------------

Release 1.5 is a smaller block with release 1.4's function, ports, modes,
scan, budgets and supply pins, laid out afresh for a narrower slot (floorplan,
*Compact derivative*). ``make compact`` builds it in
``build/zone_optimizer_compact``, and ``make compact-views`` writes its views
in the same set of files as the block's, in that folder's ``views``.

The derivative is a rectangle of 253.908 x 189.270 um (48,057.17 um2), origin
at its lower left corner, with a core of 249.588 x 184.950 um (685 rows of
4,622 sites) 2.16 um inside the die on every side. Its pins keep the block's
edges, layers and order:

=====  ============================================  ========  ================================================
edge   ports                                         layers    position and order
=====  ============================================  ========  ================================================
south  ``clk``, ``rst_n``                            M5        x = 2.652 and 3.612 um
south  ``scan_in[k]``, ``scan_out[k]``               M5        a pair for each chain, 0.96 um apart, from
                                                               ``scan_in[0]`` at x = 9.468 um to
                                                               ``scan_out[15]`` at x = 244.428 um, 15.6 um
                                                               from pair to pair
south  ``scan_en``                                   M5        x = 129.372 um
north  ``hist_*`` (131 pins)                         M5, M7    pitch 0.24 um, ``hist_tvalid`` at x = 95.628 um
                                                               to ``hist_tdata[127]`` at x = 126.828 um
east   ``field_*`` (67 pins)                         M4, M6    pitch 0.576 um, ``field_tvalid`` at
                                                               y = 36.444 um to ``field_tdata[63]`` at
                                                               y = 74.460 um
east   ``level_*`` (67 pins)                         M4, M6    pitch 0.576 um, ``level_tvalid`` at
                                                               y = 75.612 um to ``level_tdata[63]`` at
                                                               y = 113.628 um
=====  ============================================  ========  ================================================

The macros stand in the block's seven columns and orientations, with the
middle channel from y = 86.160 to 103.080 um. The lower left corners of the
outlines are:

============  ===============================================  ===================================  ==================
x (um)        instances (``.u_macro``), south to north         y (um)                               orientation
============  ===============================================  ===================================  ==================
2.160         ``u_hist_ram0``, ``u_hist_ram4``                 2.160, 103.080                       MY, R180
34.432        ``u_hist_ram1``, ``u_hist_ram5``                 2.160, 103.080                       MY, R180
77.612        ``u_state_ram0``, ``u_state_ram1``               2.160, 103.080                       MY, R180
128.136       ``u_state_ram2``, ``u_state_ram3``               2.160, 103.080                       R0, MX
160.408       ``u_hist_ram2``, ``u_hist_ram6``                 2.160, 103.080                       R0, MX
203.642       ``u_hist_ram3``, ``u_hist_ram7``                 2.160, 103.080                       R0, MX
220.470       ``u_field_ram0``, ``1``, ``2``, ``3``            2.160, 44.256, 102.984, 145.080      MY, MY, R180, R180
============  ===============================================  ===================================  ==================

Its M9 straps keep the block's 1.6 um width and 10 um step a net, from
x = 3.354 um, and the sign-off's bump sites for it are in
``signoff/power_sources_compact.toml``. Its timing, clock and power figures
are those of its own views and sign-off run (README, Targets).

Its 16 chains hold 870 or 871 flops, its 216 spare flops among them, and the
chains of 871 flops (2, 4, 6, 9, 11, 13 and 15 on this layout) return the
pattern inverted. ``make compact-scan-shift`` writes the order of each chain
and flushes all 16 through the derivative's final netlist at 200 MHz.

Slice placement of a rebuilt netlist
------------------------------------

If you rebuild the block's netlist, ``views/slices/`` lets you place its
bit-sliced registers as the flow does. Its inputs are a database with the
rebuilt netlist and the block's floorplan (macros placed and oriented as in
the final layout, rows cut around them and taps placed), ``LANES`` if the
netlist has another lane count than the delivered one, and ``SLICES_DIR`` for
the report. Source ``place_slices.tcl`` at the top level of an OpenROAD
session. It places and fixes the 1,024 capture registers and the 64 x
``LANES`` lane histogram registers, prints one line
(``slices: 1024 capture and 384 lane histogram registers placed and fixed`` at
6 lanes) and writes every site to ``slices.tsv``. It stops with an error that
names the register when an intended register is missing or found twice, so a
netlist whose registers were renamed fails instead of being placed in part.
After detailed placement, ``check_slices.tcl`` holds each register to within
1 um of its site. It reads the placed database named by ``CHECK_DB`` and the
``slices.tsv`` in the folder named by ``LAYOUT_DIR``, and takes ``LANES``. The run record *Slice placement on a rebuilt netlist* shows
both outcomes at 8 lanes.

Rebuilding the views
--------------------

From a clean checkout, with the tools of ``tools/`` installed and ``build``
linked to a folder outside the checkout, run::

    make signoff

This builds the base from synthesis to the final layout and GDS and checks
its final DEF against the signed-off one, builds the ECO on it, runs both
sign-off configurations, then writes and reads back the views of the patched
layout in ``build/zone_optimizer_eco/views``. The power model takes its
workload figure from the ECO's sign-off report
(``build/signoff/zone_optimizer_eco/report.json``), so the views come after
it. ``make views`` alone stops when that report is missing or read another
layout. To write views from a final layout in another folder without
rebuilding it, name the folder and mark its database and GDS as old::

    make views LAYOUT_DIR=DIR -o DIR/final.odb -o DIR/final.gds \
      SIGNOFF_REPORT=build/signoff/zone_optimizer_eco/report.json
