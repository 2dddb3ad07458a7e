Floorplan
=========

The layout of the zone optimizer follows its data flow. Histogram words leave
the eight histogram macros and go straight to the lanes beside them. The zone
window reads the four state macros and broadcasts each kernel row to the lanes
on both sides of it. The lanes write their results back into the state and
field macros, and the streamers read the field and state macros and drive the
east edge. The 16 macros therefore stand in seven columns with four lane
channels, the window channel and the streamer channel between them. Each
column is split at mid height, so one channel runs across the whole die
between the lower and the upper macros::

    north                                                                                     north
    | H4 | lanes A | H5 | lanes B | S1 | window | S3 | lanes C | H6 | lanes D | H7 | F2/F3 | streamers |
    |----+---------+----+---------+----+--------+----+---------+----+---------+----+-------+-----------|  middle channel
    | H0 | lanes A | H1 | lanes B | S0 | window | S2 | lanes C | H2 | lanes D | H3 | F0/F1 | streamers |
    south                                                                                     south

The floorplan stage (``make floorplan``) builds all of it from the synthesized
netlist. It finds every macro, port and register by name, so a new netlist
needs no edit to the scripts. The figures below come from the netlist of the
current RTL at ``LANES`` = 6.

Macro columns
-------------

Each column holds 168 um of macros: two 84 um macros, or the four 42 um field
macros. The lower macros stand on the south edge of the core and face their
channel. The upper ones hang from the north edge and are their mirror images
about the x axis. The clock, address and enable pins of every 84 um macro and
of the two inner field macros (``u_field_ram1`` and ``2``) therefore face the
middle channel, and the read pins lie at the core's edges. The outer field
macros have their clock pins 42 um from it, beside the field streamer.

=========  ===========================  ===========  ===========  ===============
column     lower, upper                 lower        upper        pins face
=========  ===========================  ===========  ===========  ===============
1          ``u_hist_ram0``, ``4``       MY           R180         lanes A
2          ``u_hist_ram1``, ``5``       MY           R180         lanes B
3          ``u_state_ram0``, ``1``      MY           R180         window
4          ``u_state_ram2``, ``3``      R0           MX           window
5          ``u_hist_ram2``, ``6``       R0           MX           lanes C
6          ``u_hist_ram3``, ``7``       R0           MX           lanes D
7          ``u_field_ram0``, ``1``;     MY, MY       R180, R180   streamers
           ``u_field_ram2``, ``3``
=========  ===========================  ===========  ===========  ===============

Column 1 stands against the west edge of the core, and columns 6 and 7 stand
back to back, so no short rows are left beside them. The M4 obstruction of a
macro fills its outline, and M4 wider than 0.072 um must keep 0.072 um from its
neighbours. The two field macros of each half therefore stand 0.096 um apart,
the first position where their M4 pins sit on the routing tracks, and columns 6
and 7 stand two sites (0.108 um) apart. The middle channel runs from
y = 86.256 to 102.456 um across every column (86.160 to 102.552 um beside the
84 um macros), 16.2 um high, which leaves 14.0 um of rows once the 1.08 um
halos are taken off: 51 rows. They stop 3 um short of every column on both
sides, so that the channel's mouths hold wires alone.

Sizes
-----

The outline was sized at RTL freeze to hold the standard cells, counted after
scan replacement, and the macros at 63% utilization, 1.5 times as wide as it
is high, in whole rows and sites: 683 rows of 5,123 sites. The script keeps
that core for every later netlist, since the die is fixed at the chip, and
reports the utilization. The gated netlist of release 1.2 is 174 um2 smaller,
and sizing the core again would have moved every strap.

=================================  ======================  ============
figure                             release 1.1             release 1.2
=================================  ======================  ============
standard cells after synthesis     80,665                  78,972
flops                              13,542                  13,542
cell area after scan replacement   12,511.3 um2            12,337.1 um2
macro area                         19,662.7 um2            19,662.7 um2
core                               276.642 x 184.410 um    the same
utilization                        63.07%                  62.73%
aspect                             1.500                   1.500
die                                280.962 x 188.730 um    the same
=================================  ======================  ============

A margin of 2.16 um between core and die holds the pins. Rows stop 1.296 um
short of a column at its sides, over the column's whole height, and 1.08 um
short of a macro at its ends, and every row piece starts and ends with a tap
cell.

Channels
--------

The width left between the columns is shared out by cell area. Each cell of the
flat netlist carries the path of its unit, so the script adds up the lanes in
each lane channel, the field streamer in the east channel and, in the window
channel, the window, sequencer, result assembler, configuration decoder, level
streamer and the wrappers of the state macros. The decoder feeds every lane from
the middle of the die. The level streamer reads two 128-bit words from S0 and S1
but drives only 66 wires to the east edge, so it stands beside the macros it
reads rather than beside its ports. The lanes go to the four
lane channels as evenly as ``LANES`` allows. The window feeds the first
``LANES / 2`` lanes from its west copy and the others from its east copy, so the
first half always lands in channels A and B.

Every channel first gets a base of 14.58 um, because a strap of each supply net
must cross its rows: a strap step of 10 um, a strap of 1.6 um and a halo of
1.296 um on each side come to 14.19 um. This base also holds the pin escape
and the hold buffers in front of the macro pins. The window channel gets two
bases, since the pins of both state columns face it and the read data of each
upper state macro runs down its length to the multiplexers beside the read pins
of the lower one. The rest is shared in proportion to area.

=========  ===========================  ==============  ==========
channel    units                        unit area       width
=========  ===========================  ==============  ==========
lanes A    lane 0                       1,315.0 um2     21.76 um
lanes B    lanes 1 and 2                2,631.8 um2     28.94 um
window     window, sequencer, results,  2,403.3 um2     42.28 um
           decoder, level streamer,
           state wrappers
lanes C    lane 3                       1,316.4 um2     21.76 um
lanes D    lanes 4 and 5                2,636.4 um2     29.00 um
east       field streamer               204.6 um2       15.75 um
=========  ===========================  ==============  ==========

The window channel also holds the ingest, which stands under the histogram
pins. The crossbar, the capture registers and the glue logic belong to no
channel.

Global placement keeps each unit in its channel. The placement stage gives
every channel a region over its whole height and puts the cells of its units
into the region's group, then removes the regions once global placement is
done, so that repair, clock and fill cells can go anywhere. The placer keeps
every cell of no group out of all regions. Each region therefore stops 2 um
short of the halo on both sides, and the capture registers, the crossbar and
the histogram write bus stand in these margins beside the macro pins. The
window and east regions have no margin, because only the state and field
macros, which their own units read and write, face them. With margins there,
crossbar cells settled in the east channel beside the field macros, and their
nets crossed columns 6 and 7.

The regions fill 50 to 68% (lanes) and 40% (window) on average, so the target
density of global placement is 0.7, and the cells of the window channel keep a
free site on their right. Placement is routability driven.

Nets across the columns
-----------------------

Every net between two channels crosses a column. Over a macro only M5 to M7
are free, M6 is the only one of them that runs east to west, and no cell can
stand there. ``make column-crossings`` counts the crossings of a placed or
routed database (``CHECK_DB`` picks it, ``CROSSINGS_DIR`` the folder of its
tables). It finds the columns from the macros' x spans, traces through the
buffers and inverters that the flow inserted so that each net counts once from
its logic driver, and counts a net as crossing a column when it has pins on
both sides of it. Eastbound nets are driven from the west. On a routed
database it also says where each crossing runs: over a macro, or through the
rows above, below or between the macros.

The release 1.0 layout (the flow of commit ``71f5876``, built at commit
``223cfa0``, columns of two abutted macros between a 6.48 um strip at the
south edge and a 9.86 um strip at the north edge) gave these counts on its
final database. 3,737 nets cross at least one column, and 1,070 of them cross
three or more.

======  ========  ==========  ===========  ===========  =============  =============  ===========
column  macros    all nets,   zone levels  lane         histogram      configuration  crossing
                  east/west                results      capture                       over macros
======  ========  ==========  ===========  ===========  =============  =============  ===========
2       H1, H5    414 / 757   0 / 182      48 / 0       281 / 167      0 / 247        90%
3       S0, S1    690 / 907   0 / 259      184 / 0      392 / 275      0 / 284        78%
4       S2, S3    1502 / 586  261 / 0      432 / 175    385 / 264      204 / 57       81%
5       H2, H6    1285 / 425  213 / 0      283 / 107    350 / 229      185 / 44       90%
6       H3, H7    395 / 117   0            229 / 0      60 / 109       0              90%
7       F0 to F3  398 / 108   0            229 / 0      65 / 101       0              93%
======  ========  ==========  ===========  ===========  =============  =============  ===========

Column 1 stands on the west edge, so nothing crosses it. The clock crosses each
column once, on M6 over a macro. The other nets are mostly the ingest's write
bus to the histogram macros (131 to 158 at columns 2 to 5) and the level
streamer's 64 data wires (columns 4 to 7). The window broadcasts the zone
levels to both sides and the decoder feeds every lane, about 200 nets each at
columns 2 to 5. The lane results come back to the result assembler, and the
assembler sends 432 field words east to the field column, which faces the
streamers. The histogram path runs from the capture registers beside each
histogram macro to the crossbar and back to the lanes, 448 to 667 nets at each
of columns 2 to 5.

Middle channel
--------------

A channel across the die at mid height cannot carry all of this. Between two
84 um macros it is 16.4 um high, and with rows in it, as the two strips had,
its rails, supply stacks and cell pins leave M2 to the cells, so it holds
about 341 M4 and 256 M6 tracks against the 2,088 nets that cross column 4
from side to side (22 more are driven from inside it).
The columns are only 16.72 um wide (33.55 um for columns 6 and 7 together),
so a net that crosses one column on M6 over a macro needs no repeater inside
it. The repeaters stand in the channels on both sides, which every such net
reaches within 17 to 34 um.

The floorplan therefore gives the crossing nets two kinds of path:

* Over the macros on M6, where most crossings stay, as before. Over the 168 um
  of a column M6 offers 1,312 tracks a macro, and the busiest macro of the
  release layout used 936 of them.
* Through the middle channel, which carries the clock trunk and the nets that
  cross at mid height. The channel has no rows over a column, so there it
  holds wires alone, with no rails, stacks or cells, and offers M2 to M7 in
  full, and so do its mouths, 3 um into the channels on both sides. Where it
  passes through a channel its rows hold the repeaters, the trunk buffers and
  the units' own cells, and the rail-end and trunk-row stacks of its rails
  stand staggered along the rails (see Layers). The grid's stacks under the
  M9 straps stand in line, as elsewhere, since global routing closes without
  moving them (run record *Middle channel*, release 1.2).

The channel lies where every macro's clock, address and enable pins face, so
the trunk runs along it with a tap in each channel, and no trunk wire crosses
a macro. It also brings the two strips of the release layout together, which
were the only rows outside the channels and where the overflow of the renamed
netlist stood.

The layout of release 1.1 (the flow of commit ``05b4bd5``) gave these counts
on its final database, where over the columns M6 over the macros and M2, M4 and
M6 in the middle channel are the places a crossing can take:

======  ==========  ===========  =============  ===========  =================
column  all nets,   zone levels  histogram      over macros  in the middle
        east/west                capture                     channel
======  ==========  ===========  =============  ===========  =================
2       692 / 1266  0 / 177      594 / 656      1,741        134
3       691 / 1059  0 / 260      370 / 329      1,416        327
4       1516 / 636  263 / 0      369 / 329      1,666        481
5       1319 / 649  216 / 0      408 / 442      1,696        256
6       336 / 16    0            0              312          39
7       335 / 15    0            0              310          39
======  ==========  ===========  =============  ===========  =================

4,608 nets cross a column (3,737 in release 1.0). Columns 6 and 7 carry 350
crossings instead of 511, because the east channel's region now has no margin
for the crossbar. Columns 2 to 5 carry more histogram nets than before, since
the crossbar belongs to no channel and its cells stand in the margins of every
lane channel, with the strips above and below the columns gone. The middle
channel takes 8 to 23% of the crossings of a column, the clock trunk among
them, and the rest cross on M6 over the macros, with repeaters in the
channels on both sides.

The first layout with the split columns kept rows in the middle channel over
the columns too. Global routing then left 340 tracks of overflow at 279 gcell
edges, every one of them horizontal and inside the channel, most of them over
column 4 (x = 145 to 152 um), where the results of lanes 3 to 5, the field
words and the crossbar meet. The capacity of its gcell edges fell from 25
tracks to 11 to 14 at each M9 strap, where the supply stacks of all 52 rows
stand in a line, and at the clock trunk's rows, which get a stack every 5 um.
Cutting the rows over the columns removed both.

Pins
----

Each stream is one group of pins in bus order. The handshake pins come first
(``tvalid``, ``tlast`` and ``tready``, in that order), then ``tdata`` from bit 0
up, one pin every 0.288 um (histogram stream) or 0.576 um (level and field
streams) along the edge. The even positions of a group are on the lower layer
of the edge and the odd ones on the upper layer, so pins on one layer stand
0.576 or 1.152 um apart. Each pin sits on the nearest track of its own
layer, which moves it by at most half a track (0.024 um on M4 and M5, 0.032 um
on M6 and M7) from its nominal place. Along the
north edge a group runs from west to east, along the east edge from south to
north.

================================  =====  ========  ==============================================
ports                             edge   layers    placement
================================  =====  ========  ==============================================
``clk``                           south  M5        2.65 um from the die's southwest corner
``rst_n``                         south  M5        0.96 um east of ``clk``
``scan_in[k]``, ``scan_out[k]``   south  M5        together, under the middle of chain k's stripe
``scan_en``                       south  M5        the middle of the edge
``hist_*`` (131 pins)             north  M5, M7    centred on the window channel, x = 105.5 to
                                                   142.9 um, over the ingest
``level_*`` (67 pins)             east   M4, M6    centred on the middle channel,
                                                   y = 75.3 to 113.4 um
``field_*`` (67 pins)             east   M4, M6    below the level group, y = 36.2 to 74.2 um,
                                                   beside the field streamer
================================  =====  ========  ==============================================

At 0.288 um the histogram group fits the window channel's 42.3 um, so no
input wire crosses a state macro, where the macro grid's via arrays bar M5 and
M7 from the middle 7.2 um. The level streamer stands in the window channel, so its wires cross the four
east columns, and the middle channel gives them the straight path to the east
edge. The field streamer reads the four field macros beside it and stands in
the east channel at the height of its pins.

Power grid
----------

The grid must hold the static drop of each rail within 2% of the 0.7 V supply,
14 mV, at the workload's power. The bumps that feed it stand 40 um apart on each
rail over the present footprint, each a 16 um pad over the M9 straps, with the
two rails' grids half a pitch apart (``signoff/power_sources.toml``, written by
``scripts/power_sources.py`` from the final DEF). That gives 35 VDD and 32 VSS
bumps.

Load
~~~~

The grid is designed for the power that sign-off measured at the workload in
the release 1.0 run, 153.56 mW (107.29 mW of it in the macros), that is
219 mA a rail. The macros take 70% of it, because the sign-off adds the
specification's 3.0 mW (256x128) and 2.0 mW (256x64) to each macro's own
Liberty power.

==========================  ========  ===========  =========================
load                        power     current      where
==========================  ========  ===========  =========================
standard cells              46.2 mW   66 mA        2 uA/um2 of cell area
one 256x128 macro           6.9 mW    9.9 mA       12 macros
one 256x64 macro            5.9 mW    8.5 mA       the field column, 34 mA
                                                   in 17 x 168 um
a bump, on average          4.4 mW    6.3/6.9 mA   VDD/VSS
==========================  ========  ===========  =========================

Budget
~~~~~~

The 14 mV of each rail are shared out as below. The resistances are the
sign-off command's: 0.401 ohm a square on M7 to M9, 0.38 on M6, 0.463 on M5,
0.487 on M4, 0.832 on M2 and 1.268 on M1; 17.2 ohm a cut on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7 and 6.3 on V8.

========================  ======  ===============================================  ==========
part                      share   what meets it                                    estimate
========================  ======  ===============================================  ==========
bump into M9              2 mV    a pad feeds the two 1.6 um straps under it at    1 mV
                                  three points, about 1 mA each into 0.25 ohm/um,
                                  and the strap hands it to M8 every 0.54 um
mesh, M9 and M8           4 mV    M9 1.6 um every 10 um a net (2.5 ohm a square    1.5 mV,
                                  north to south), M8 0.23 um on every 0.27 um     3 mV at a
                                  track (0.94 ohm a square east to west), across   macro
                                  the macro columns too                            column
stacks                    1 mV    two cuts on V2 and V3 and one on V4 to V7,       0.7 mV
                                  57 ohm, at every crossing of a rail and an M9
                                  strap of its net, about 13 uA each
rails                     3 mV    M1 and M2 18 nm wide, 28 ohm/um together, a      1 mV
                                  stack every 10 um, one 0.6 or 0.9 um from each
                                  rail end or just outside a pin band, and one
                                  every 5 um on the rails of the clock trunk's
                                  rows
macro connection          2 mV    8 rows a net joined on a 256x128 macro and 6 on  0.8 mV
                                  a 256x64, 64 cuts a via layer (0.63 ohm a row
                                  from M4 to M8)
reserve                   2 mV
========================  ======  ===============================================  ==========

The estimates for the mesh take a 40 um bump cell as a disc fed at its centre,
with the geometric mean of the two sheet resistances. The rails are the weak
part of every cell's path: a clock trunk buffer draws about 60 uA and an SRAM
clock buffer about 40 uA, which costs 2 mV a micron of rail between the cell
and its stack. These buffers stand along the middle channel and beside the
macros' clock pins, which is why those places get extra stacks. The strong
buffers that the tree builder adds under the taps (``BUFx12f`` and
``BUFx16f``) draw as much, and in release 1.3 both worst points of the drop
analysis were such buffers (7.41 mV on VDD at a buffer two levels under a
gated clock, 7.80 mV on VSS at a leaf). The clock tree stage therefore gives
each of them a stack of each net on its own rails too, unless a stack of that
net stands within 2 um on the rail.

Layers
~~~~~~

M1 and M2 carry the rails. M9 straps, 1.6 um wide, run north to south with a
strap of each net every 10 um and the two nets 5 um apart, centred in the core.
They are the block's supply pins. Each M9 strap reaches every rail of its net
that it crosses through a via stack with two cuts on V2, V3 and V8 and one on
V4 to V7 under minimum pads on M5 to M8, so that the signal tracks under the
straps stay free. The cuts are 0.114 um
apart, which keeps the V6 and V8 cuts at the spacing that the rule deck asks.

M8 carries no signals. A strap 0.23 um wide lies on the track of every rail,
the nets alternating every 0.27 um, and runs from the west edge of the core to
the east edge, over the macro columns too. It covers the stack pads of its own
net, so it joins M9 through every stack on its rail, and through a V8 array of
2 by 13 cuts wherever it crosses an M9 strap of its net with no stack under it,
over the macros and their halos. It stops 0.08 um short of the macro stripes
below. Each rail end beside a macro gets one more stack, 0.6 um (VDD) or 0.9 um
(VSS) in from the end, unless a stack of its net stands within 4 um, since the
nearest M9 strap may lie over the macro. In the middle channel these copies
step inwards by 0 to 2 um, rail by rail. No such stack stands within 3 um of a
macro's pin edge, where the copies left global routing one track short. A rail
end in that band whose net has no stack within 4 um of the band's edge gets
its stack on the first M3 track outside the band instead, moved away from the
macro until no stack of the other net on a neighbouring rail stands within
0.3 um. These are the VDD rail ends beside H0 and H4, H1 and H5, S2 and S3,
and the VSS rail ends beside S0 and S1, H3 and H7 and the field macros, whose
first stack otherwise stood 6 to 8.5 um along the rail. The
rails within 1 um of the middle of the middle channel (y = 94.36 um, midway
between the lowest and the highest macro clock pin), where the clock trunk
stands, get a stack every 5 um and at both ends, unless a stack of their net
stands within 1 um. Over the columns the middle channel has no rails, so these
stacks stand in the channels only.

Each SRAM macro's clock gate is fixed before global placement, 3.5 um out from
its macro's pin edge in the row of the clock pin, beyond the band without
rail-end stacks. The clock tree stage hangs it on the register tree at the
level, the nearest register's leaf parent or one or two above, that clocks the
macro nearest that register, so the gated and free sinks stay within the skew
limit together (Clock tree below). Each gets a stack on
its VDD rail and one on its VSS rail, on the M3 track nearest its middle, the
VSS stack 0.576 um further from the macro, unless a stack of the same net
already stands within 1 um on that rail. A stack moves away from the macro
until no stack of the other net on a neighbouring rail stands within 0.3 um.
Without them, release 1.1's sign-off read 21.5 mV on VDD at the clock buffer
of ``u_hist_ram4``, whose nearest VDD stack stood 6.4 um along its rail. The
gates now switch only on their macros' accesses, but the stacks stay. The clock trunk's
buffers (the root, the spine and branch drivers and the taps) get stacks by
the same rule, and the spine driver stands 5 um into the west channel, clear
of the band beside the pin edge.

The macros' supply pins are M4 rows across the macro, a VDD and a VSS row every
0.768 um. M6 is the only signal layer that crosses a macro column, so the
macros do not take a stack on every row. Each macro instead has pairs of M8
stripes, 0.288 um wide, one over a VDD row and one over the VSS row above it,
every 13 row pairs (9.98 um) on a 256x128 macro and every 9 (6.91 um) on a
256x64 one: 8 and 6 pairs. A via array of 64 cuts a layer, 7.2 um long in the
middle of the macro, joins the row to its stripe, and the stripe joins every M9
strap of its net that crosses the macro. The array takes two or three M6 tracks
at its row, and it leaves the outer 4.7 um of the macro free on M5 and M7. The
rows lie at other heights in a macro that is mirrored about the x axis, so each
master and mirror image has a grid of its own.

Clock tree
----------

The trunk runs from a root buffer at the clock pin up the west lane channel
to the middle channel, east along it at y = 94.4 um to two branch buffers 2 um
either side of the middle of the channel nearest the die's middle, and to a tap buffer in each of the six channels between the
columns. The tree builder builds the gated trees first, under the gates of the
lanes, the window, the ingest, the streamers, the eight capture registers and
the two configuration register groups, and then the trees under the taps,
which balance those gates' clock pins against the free registers. Delay
buffers ahead of the early taps bring every tap to within 8 ps of the latest.

The 16 macro clock gates join the tree last, each on a net of the tap tree
near its macro (see Power grid, Layers). On the release 1.2 layout ``make
check-clock`` reads, over gated and ungated sinks together, an insertion
delay of 348.5 ps and a skew of 56.5 ps at the slow corner, against limits of
380 and 60 ps, with ``u_state_ram3`` the latest sink. Release 1.1 had 337.0
and 44.8 ps. The skew grew because a gate's delay differs more from a leaf
buffer's than the old macro clock buffer's did, and the tree places each gate
on a whole tree level, about 20 ps apart.

Bit slices
----------

Each histogram macro's capture register ``hist_capture_q[k]`` sits beside the
macro's pin edge, one register in the row nearest its ``rd_out`` pin. The pin
pitch of 0.288 um against the row pitch of 0.27 um leaves one row in 17 empty,
and keeps every register within 0.13 um of its pin's height. Each lane's
``histogram_q`` forms one column of 64 registers in bin and bit order, centred
on the middle of the columns and spread across the lane's channel. The script
places these 1,408 registers (1,024 capture and 384 lane registers at 6 lanes) before global placement, fixes them, and writes
their sites to ``slices.tsv`` in the build folder.

Scan
----

After the floorplan every ``DFFHQN`` flop becomes the ``SDFH`` flop of the same
strength, with its ``SE`` pin on ``scan_en``. The synchronizer's first stage is a
``DFFASRHQN`` cell and stays as it is. After global placement the flops are
sorted from west to east into 16 stripes of equal count, 873 or 874 flops
each. Chain k takes stripe k, climbs its west half and comes down its east half,
so it starts and ends at its ports on the south edge. A buffer in place of the
RTL's tie cell drives ``scan_out[k]``, and no chain ends on the synchronizer.

Spare cells
-----------

The base layout carries spare cells, so that a functional change after the
base layers are made can be wired in metal alone. The plan was made from the
netlist and the floorplan before any change was known, and no module stands
where it does for a particular change.

Each spare module holds 25 cells:

============  ==============================  =====  =================================
type          cell                            count  share of the netlist's cells
============  ==============================  =====  =================================
scan flop     ``SDFHx1`` (LVT)                2      flops, 17%
inverter      ``INVx1``                       4      inverters, 19%
NAND, NOR     ``NAND2x1``, ``NOR2x1``         2, 2   NAND and NOR, 5%
AND, OR       ``AND2x2``, ``OR2x2``           2, 1   AND 12%, OR 4%
AND-OR        ``AO21x1``, ``AO22x1``          1, 4   AO and AOI families, 20%
OR-AND        ``OA21x2``                      1      OA and OAI families, 7%
XOR, XNOR     ``XOR2x1``, ``XNOR2x1``         1, 1   XOR and XNOR, 3%
buffer        ``BUFx4f``                      1      a driver for a long patch net
tie           ``TIELOx1``                     3      hold the inputs low
============  ==============================  =====  =================================

The shares are those of the synthesized netlist of release 1.3 (81,517 cells).
The full adders (13%) are left out, since a patch builds its few adder bits
from XOR and AND-OR cells. ``AO22x1`` with an inverter is the select that a
change needs most, so it has four cells a module. The module has fewer flops
than the netlist's share, because every spare flop is a clock sink that
switches at the full rate. The gates are SLVT, because a patch often lands on
a path that repair has already sped up, and a spare can't change its threshold
once the base layers are made.

The modules stand on a grid over the channels. Each channel between two
columns gets a column of modules for every 16 um of its width or part of it,
and each half of the core gets six rows of modules at an even pitch of about
14 um. No module stands in the middle channel, where the nets between the
channels cross and global routing is fullest. That makes 144 modules: 36 in
the window channel's three columns, 24 in each of lanes A to D, and 12 in the
east channel.

==================================  ==============================
figure                              value
==================================  ==============================
modules                             144
cells                               3,600
flops                               288
gates                               2,880
tie cells                           432
largest distance to every type      21.2 um (Manhattan)
==================================  ==============================

The distance is the flow's own figure: every row site, sampled every 2 um
along every fourth row, lies within it of a module. The largest distances are
in the middle channel, between the nearest rows of modules.

The modules are placed legal and fixed before global placement, so that the
placer puts the logic around them. Dropped among the logic after global
placement and legalized with it, they pushed cells aside and cost 20 ps of
setup at global routing (runs record, *Base with spare cells*). Each gate has
every input tied low by one of the module's three tie cells (at most 18 pins
each) and its output open, so it never switches, and it is kept from repair.
A tie whose loads a change takes all away is left in place, driving nothing.

The flops are clocked in the base. Their ``CLK`` pins hang on the free clock
before the tree is built, so the tree builder balances them with the other
sinks and the clock check counts them. A flop that a change takes is then
already on a balanced leaf, and no clock net is rerouted. A flop that was tied
off and wired to the clock in the change would add a load and a wire to one
leaf after the tree was balanced, with its skew unknown until sign-off. The
cost is the clock power of 288 flops that hold 0. The tap balance and the
macro clock gates count only working registers, so the idle spares don't
move the tree.

The spare flops also take ``scan_en`` and are stitched into the chains like
the others, so a flop that a change takes is already on a chain, with its
``SE`` pin on the timed scan enable tree. The chains keep their lengths
through a change. Only ``D`` is tied, so a spare flop captures 0 in a capture
cycle, and the faults of the spare gates can't be tested.

The script ``flow/spares.tcl`` places the modules. Module ``NNN`` has cells
named ``spare_NNN_TYPE_INDEX`` and tie nets ``spare_NNN_low_INDEX``.

Checks
------

``make check-floorplan`` holds the placed design to the targets above: the
utilization and aspect at the floorplan, the routing layers, the straps, the
pin edges, the macro columns and orientations, the halos, the taps and the 16
chains, which it traces from ``scan_in[k]`` to ``scan_out[k]``. ``make
check-slices`` holds every scripted register to within 1 um of its site and
0.3 um of its pin's height, and checks that a query of the database by name
finds exactly the 1,024 capture and ``64 x LANES`` lane registers. Set
``CHECK_DB`` to run either check on a later database.

Compact derivative
------------------

Release 1.5 lays out the function of release 1.4, the level ceiling
included, in a smaller outline for a narrower slot in the next chip. Its
sources are the copy that ``make eco`` writes (the RTL with the ECO's
patches), synthesized afresh. The macros, the pin edges, the modes, scan, the
clock gates and the spare modules are those of the block, and so is every
script. The outline and what follows from it are settings of the floorplan
stage, which ``make compact`` gives on make's command line
(``flow/compact.mk``), and the layout is built in
``build/zone_optimizer_compact``. With no settings the scripts build the
block's layout byte for byte, which ``make base`` checks.

.. image:: layout_compact.png
   :width: 600
   :alt: Routed layout of the compact derivative, cells shaded by channel

The picture shows the derivative's routed layout, drawn by
``flow/picture.tcl`` from its final DEF (``make compact-picture-routed``),
with the block's colours: lane 0, lanes 1 and 2, the window channel, lane 3,
lanes 4 and 5 and the field streamer from west to east, and the cells of no
channel in brown. The middle channel is 0.54 um taller than the block's, and
the lane histogram columns stand above and below it.

Outline
~~~~~~~

The outline is measured as the block's 63% was: the standard cells after scan
replacement and the macros over the core. The floorplan stage takes the
most whole sites per row at which they still fill at least 70% of the core.

=================================  ======================  ======================
figure                             release 1.4 (base)      release 1.5
=================================  ======================  ======================
standard cells after synthesis     81,517                  81,790
flops                              13,691                  13,711
cell area after scan replacement   12,614.4 um2            12,655.9 um2
macro area                         19,662.7 um2            19,662.7 um2
rows                               683                     685
sites a row                        5,123                   4,622
core                               276.642 x 184.410 um    249.588 x 184.950 um
utilization                        63.27%                  70.01%
aspect                             1.500                   1.349
die                                280.962 x 188.730 um    253.908 x 189.270 um
die area                           53,025.96 um2           48,057.17 um2
=================================  ======================  ======================

The die is 9.4% smaller. The macro columns take 168 um of the height, and the
middle channel the rest, which carries the nets between the channels and the
clock trunk (Middle channel). Fewer rows would narrow that channel, where
global routing of the block was fullest, so the derivative gives up width
alone. At 683 rows (4,636 sites, a core of 250.344 um, 70.01%) the narrower
channels on both sides of the middle channel left global routing one or two
tracks short at the corners of S0 and S2 in every trial, whatever was moved
there (runs record of the derivative). Two more rows, 685, widen the middle
channel from 16.39 to 16.92 um, about 11 M4 and 8 M6 tracks, for 0.54 um of
height and 0.76 um less width, and the aspect falls to 1.35.

Channels
~~~~~~~~

The block's rule gives every channel a base of 14.58 um (two to the window
channel) and shares the rest by unit area. In the derivative that leaves
31.1 um to share, and the lane channels that hold two lanes get regions that
their cells overfill.

=========  ==============  ==============  ========  ===============  ==========
channel    unit area       block's rule    region    region density   derivative
=========  ==============  ==============  ========  ===============  ==========
lanes A    1,368.0 um2     18.52 um        11.93 um  68%              15.55 um
lanes B    2,732.6 um2     22.41 um        15.82 um  104%             26.46 um
window     2,469.1 um2     36.23 um        33.64 um  --               33.80 um
lanes C    1,366.0 um2     18.47 um        11.88 um  68%              15.55 um
lanes D    2,738.1 um2     22.41 um        15.82 um  104%             26.51 um
east       204.4 um2       15.15 um        13.86 um  --               14.56 um
=========  ==============  ==============  ========  ===============  ==========

The block's rule is shown at 683 rows, where it was tried. The derivative's
widths are those at 685 rows.

Global placement refused the block's rule (104% in lanes B). The derivative
therefore shares by density. Each lane channel gets its two halos, one region
margin and a width in proportion to its units. The margin is the block's 2 um
on the side that a column's pins face, where the capture registers, the
crossbar, the histogram write bus and the hold buffers stand. The back of a
column has no pins and gets no margin. Every lane channel has one side of
each. The window channel gets its two bases or the span of the histogram pins
between the halos of the state columns, whichever is wider, and the east
channel one base. The histogram pins stand 0.24 um apart instead of 0.288 um.
The lane regions then fill 74 to 76% at global placement, and the placer
raises its target density of 0.7 to 0.77 in them by itself. The window region
fills 54% and the east region 10%. The block's lane B region filled about
70%.

What the narrower channels leave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane slices
    Lanes A and C are 15.55 um wide, 10.96 um of region beside a 2 um margin.
    The capture registers stand in the margin beside each histogram macro's
    read pins, one register a row, as in the block. The lane's histogram
    column stands in the middle of the gap between the two M9 straps nearest
    its place in the region, since a column under a strap put 64 registers
    beside the strap's supply stacks, and global routing left a horizontal
    track over there. Each column moves 0.1 to 2.2 um. The column is split at
    the middle channel, bits 0 to 31 below it and 32 to 63 above it, because
    the nets between the channels cross the narrow lane channels at the
    middle channel's height, and in lanes C the registers there left them a
    track short (runs record of the derivative).

Hold buffers in front of the macro pins
    A macro input can need several hold buffers. Beside the histogram macros
    they stand in the 2 um margins, in the rows that the capture registers
    leave, and at the regions' edges. The window region, at 54%, has room for
    the state macros' and for the histogram inputs', and the east region, at
    10%, for every field macro's.

Supply straps
    The M9 straps keep their 10 um step and 1.6 um width, centred in the
    narrower core. A channel's rows cross a strap of each net when they are
    at least 11.6 um wide. Lanes A and C have 12.96 um between the halos.
    In the middle channel, where the rows stop 3 um short of the columns,
    the rows of lanes A and C are narrower, 9.6 um, and still cross one strap
    of each net at the straps' positions. The strap at x = 33.654 um covers
    both the rail ends west of H1 and H1's edge, where the rails' stacks and
    the V8 arrays of H1's and H5's stripes crowd each other. The routing stage
    drops those rails' stacks there before detailed routing, and the rails
    keep their stacks on the other straps (runs record of the derivative).

Spare modules
    A channel gets a column of modules for each 16 um of the width of its
    rows between the halos, or part of it. Lanes A and C and the window
    channel get one column fewer than in the block: 108 modules
    in place of 144 (2,700 cells, 216 flops), and every sampled row site lies
    within 22.2 um of a module of each type (21.2 um in the block).

Pins on the shorter north edge
    The 131 histogram pins span 31.2 um at 0.24 um, over the window channel's
    31.2 um of rows, from x = 95.6 to 126.8 um. Each layer has a pin every
    0.48 um, ten M5 and seven or eight M7 tracks. The 35 scan, clock and
    reset pins share the south edge's 250 um as before, and the east edge
    keeps its height and its 134 pins.

Crossings
~~~~~~~~~

The columns keep their height, so the track supply over a column is the
block's: M6 over 168 um of macros, less the macro grid's stripes, and in the
middle channel about 341 M4 and 256 M6 tracks. ``make compact-column-crossings``
on the first placement of the derivative counts 3,613 nets that cross a column,
and at column 4 (S2 and S3), the busiest, 2,160 nets (1,504 eastbound and 656
westbound) against the block's 2,088. The crossings are shorter by the width
given up.

Power and clock
~~~~~~~~~~~~~~~

The power is release 1.4's, 104.04 mW at the workload, in a core 9.4%
smaller. The bump sites follow the block's plan: a 16 um pad every 40 um on
each rail, on the M9 straps, written by ``scripts/power_sources.py`` from the
derivative's final DEF into ``signoff/power_sources_compact.toml``. The
block's own sites can't serve, because sign-off feeds a net at points on its
wires, and the derivative's straps, centred in its own core, lie 1.47 um east
of the block's and end short of the block's last column of bumps. The narrower die
loses whole columns of bumps: 35 VDD and 24 VSS bumps instead of 35 and 32.
The VSS bumps each carry a third more current, so release 1.4's measured
6.88 mV on VSS should become about 9.2 mV, against the 14 mV (2%) that the
specification's limits give the block as its share of the chip's drop.
Sign-off read 11.60 mV on VSS and 9.89 mV on VDD. The estimate left out the
rails beside H1 that lose their stacks at one strap (Supply straps above).

Every macro clock gate stands 5.5 um out from its macro's pin edge instead of
3.5 um. At 3.5 um the gates of S0 and S2, with their two supply stacks, stood
beside the line of stacks at the outer edge of the pin band, in the row below
the middle channel through which the window's nets climb into it, and global
routing left a vertical track over there.

The clock trunk runs along the middle channel as in the block, 27 um shorter,
with a tap in each of the six channels. The reset synchronizer's output
register is fixed at the middle of the window channel before global
placement. Left to the placer, which leaves so wide a net out, it followed
the reset pin into the southwest corner, and its path to the field stream's
valid output at the east edge missed setup by 93 ps after the clock tree.
