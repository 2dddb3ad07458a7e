Middle channel
==============

Release 1.0 stood its 16 macros in seven columns of two abutted macros, 168 um
of the core's 184.4 um, between a 6.48 um strip at the south edge and a
9.86 um strip at the north edge. Renaming 798 registers moved its placement
off closure (``equivalence.rst``, *The change on the layout*), so the columns
were split: the lower macros stand on the south edge and the upper ones on the
north edge, and one channel of 16.4 um runs across the die at mid height
(floorplan document, *Middle channel*). Each change below was judged at global
route on two netlists: the RTL with ``product_carry_q`` numbered from bit 0
(the new RTL) and the RTL of release 1.0 (the released RTL, whose synthesized
netlist is byte for byte that of the release run). Both go through the same
scripts. A netlist closes at global route when the router leaves no overflow
and slow setup after repair is not negative.

The figures are the global-route stage's own lines (``groute:``), slow setup
WNS before and after repair, and the overflow that ended the stage.

===  ==========================================  =====================================  =====================================
run  change                                      new RTL                                released RTL
===  ==========================================  =====================================  =====================================
1    columns split, rows across the whole        340 tracks over at 279 edges           not run
     channel
2    rows cut over the columns' full width       no overflow, -31.4 / +21.9 ps          no overflow, -146.4 / +20.7 ps
3    no region margin in the east channel        9 edges, 1 track                       not run
4    ingest in the window channel, histogram     no overflow, -4.4 / +21.1 ps           10 edges, 1 track
     pins at 0.288 um over it, 100 router
     rounds without early end
5    strap stacks of the channel's rails         no overflow, -6.4 / +17.3 ps           1 edge, 1 track
     staggered along the rails
6    lane histogram columns below the channel    6 edges, up to 2 tracks                2 edges, 1 track
7    M2 adjustment 0.35                          6 edges, 1 track                       2 edges, 1 track
8    M4 adjustment 0.10                          2 edges, 1 track                       1 edge, 1 track
9    rail-end stacks 3 um from the mouths        4 edges, up to 2 tracks                4 edges, 1 track
10   SRAM clock buffers 4 rows from the channel  2 edges, 1 track                       3 edges, 1 track
11   M2 adjustment 0.30                          no overflow, -6.0 / +18.8 ps           3 edges, 1 track
12   rows cut 3 um beyond the columns inside     1 edge, 1 track (M3, vertical)         no overflow, -15.1 / +20.5 ps
     the channel (the mouths)
13   SRAM clock buffers 8 rows from the channel  3 edges, 1 track                       1 edge, 1 track
14   back to 4 rows, M3 adjustment 0.20          no overflow, -9.8 / +17.2 ps           no overflow, -28.5 / +18.3 ps
===  ==========================================  =====================================  =====================================

Run 1 left every overflow in the middle channel, all horizontal, most of it
over column 4 (x = 145 to 152 um)::

    violation type: Horizontal congestion
        comment: capacity:14 usage:19 congestion:5
        bbox = (146.4900, 94.0500) - (147.0600, 94.6200) on Layer -

The capacity of a gcell edge there fell from 25 tracks to 11 to 14 at every
M9 strap, where a supply stack stood on each of the 52 rails in one line, and
at the clock trunk's rows, which take a stack every 5 um. The nets were the
result assembler's words to the state and field macros, the results of lanes
3 to 5 and the crossbar's, 752 of them in that gcell column. Cutting the rows
over the columns (run 2) left the channel there to wires alone, and both
netlists closed. The layout of run 2 was routed and closed with 0 violations,
+24.1 ps of slow setup and +16.2 ps of fast hold in the final report, 324.9 ps
of insertion and 45.3 ps of skew at the slow corner (``make check-clock``).

Its crossbar had settled partly in the east channel's margins, beside the
field macros, so 1,382 histogram nets crossed columns 6 and 7 (106 in release
1.0). Closing the east channel's margin (run 3) cured that, and brought back
single tracks over at the M9 straps inside the channels, where the stacks of
all rows still stood in a line. The router ended its rounds at round 26 in
every later run, whatever round limit it was given, so the limit of run 4
decided nothing. Run 4 also answered the review's first finding (design
review, *Review of the split columns*): the ingest had no place under its pins.

Runs 5 to 11 each took one cause that the congestion report showed and changed
it: the line of strap stacks (5), a column of 64 fixed lane registers across
the channel beside lane 3's tap (6), the share of M2 and M4 that global
routing keeps for detailed routing (7, 8, 11), stacks at the channel's rail
ends (9) and the clock buffer of ``u_state_ram2`` with its two stacks at the
channel's mouth (10). What was left after run 8 stood at the two upper
corners of ``u_state_ram2``, on M2, where the nets along the channel turn
down into the window and lane 3 channels::

    violation type: Horizontal congestion
        comment: capacity:23 usage:23 congestion:2
        bbox = (144.7800, 86.0700) - (145.3500, 86.6400) on Layer -

That gcell row straddles the macro's top edge (86.16 um), so it has fewer
tracks than the rows above it. Run 12 keeps the channel's rows 3 um further
from every column, which gives the turning nets room before the corner, and
the released RTL then closed. The new RTL then left one vertical track over on
M3 beside the clock buffer of ``u_state_ram2`` and its two stacks, four rows
below the corner. Moving the buffer further (run 13) only moved the overflow.
Run 14 keeps the buffer where run 12 had it and gives global routing 5% more
of M3, and both netlists closed. Run 14 is the flow of release 1.1.

Every overflow from run 3 on was one or two tracks over the adjusted capacity
at one to ten gcell edges, with free tracks left on every edge, and each
change moved where it stood. The layout is therefore close to the router's
adjusted capacity around the mouths of the S2 and S3 column, which carries
the most crossings (2,088 in release 1.0), and a later netlist may need the
same kind of change again. The adjustments of runs 7, 8, 11 and 14 give
global routing 5 to 15% more of M2, M3 and M4. They rest on detailed routing
of the split columns, which ended clean in about a minute each time, and the
final layout of run 14 must show that again.

Not checked: whether the changes of runs 5 to 11 are each still needed
beside the later ones. Each took one cause away, and taking one out again
would need both netlists rerun.

Release 1.2: the changes rechecked
----------------------------------

With the macro clocks gated, the flow of release 1.2 first closed global
route with all of changes 5 to 11 in, at +0.7 ps of slow setup and +12.0 ps
of fast hold after repair, on the specification's core of 683 rows. Each
change was then taken out alone, on that flow and that netlist, and run to
global route from the first stage that it touches. The figures are the
global-route stage's own lines.

=====  ============================================  ==========  ================================
run    change taken out                              stage       global route
=====  ============================================  ==========  ================================
5      strap stacks of the channel's rails           floorplan   no overflow, +18.1 / +12.0 ps
       staggered (the rail-end copies still
       stagger)
6      lane histogram columns ending at the          global      no overflow, +9.9 / +12.0 ps
       channel's lower edge (centred on the
       columns' middle instead)
7, 11  M2 adjustment 0.30 (0.45 instead)             groute      1 edge, 1 track
8      M4 adjustment 0.10 (0.20 instead)             groute      no overflow, +8.9 / +12.0 ps
9      rail-end stacks 3 um from the mouths          floorplan   no overflow, +12.1 / +12.0 ps
10     macro clock cells four rows from the          global      no overflow, +9.8 / +12.0 ps
       channel (in the pin's row instead)
all    5, 6, 8, 9 and 10 together                    floorplan   no overflow, +11.1 / +12.0 ps
=====  ============================================  ==========  ================================

With M2 at 0.45 the overflow stood at the upper west corner of
``u_state_ram2``::

    violation type: Vertical congestion
        comment: capacity:22 usage:22 congestion:1
        bbox = (144.7800, 86.0700) - (145.3500, 86.6400) on Layer -

Changes 5, 6, 8, 9 and 10 are therefore out of the flow of release 1.2, and
the M2 adjustment of 0.30 stays. The stage's error then read "up to 0 tracks"
where the router counted one track over, since it took usage less capacity.
It now takes the report's congestion figure.

The same runs were first made by mistake on a core of 682 rows, which the
floorplan had sized again from the gated netlist's smaller area. There 5, 6,
7 and 9 each left one track over and 8 and 10 did not, which shows again how
close to the router's adjusted capacity the mouths stand. Those runs decide
nothing for the flow of release 1.2.

Not checked: the released RTL of release 1.0 was not run again, and no pair
of changes other than all five together was taken out.
