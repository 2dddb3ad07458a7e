VSS drop at 625 ps
==================

Release 1.2 was signed off at 709.2 ps with 13.2 mV (1.89%) of VSS drop at the
west end of the window channel's top rows, against 12.8 mV in release 1.1 and
the specification's 14 mV a rail. At the 1.6 GHz grade (625.0 ps) the cells
there draw about 13.5% more current. This record traces that drop through the
grid, gives the grid change that follows from the trace, and reads both rails
on a layout built with it.

Each sign-off run below is named by its output folder. All ran
``signoff run signoff/zone_optimizer.toml --only ... -j 4``:

=========  ==========================================  ===========  ==================
run        layout                                      period       checks
=========  ==========================================  ===========  ==================
so_ir11    release 1.1, rebuilt from synthesis in a    709.2 ps     power, ir
           clone at commit ``3fa1b35``
so_ir12    release 1.2                                 709.2 ps     power, ir
so_ir      release 1.2                                 625.0 ps     power, ir
so_ir2     the new grid (band-6 in the runs table)     625.0 ps     power, ir, routing
so_drc2    the new grid                                625.0 ps     drc
=========  ==========================================  ===========  ==================

Runs so_ir11 and so_ir12 read the figures of the release records again
(12.8 mV and 13.2 mV on VSS, 152.82 mW and 94.54 mW). Run so_ir gave::

    PASS  power        3 of 3 items passed, 469 s
    FAIL  ir           1 of 2 items passed, 659 s
            fail drop/VSS: 2.1293 % (at most 2), 14.9 mV at _09770_ (104.571, 183.6)

VDD passed there with 10.6 mV (1.51%), and the workload drew 101.01 mW.
Eleven VSS pins read more than 14 mV, all on the rail at y = 183.6 um between
x = 104.38 and 106.52 um.

Trace
-----

``scripts/ir_trace.py`` reads a sign-off run's report, instance power and the
IR check's voltage and current files, with the DEF that the run judged. It finds
the rail under the worst pin and sums the load around that pin by unit. It then
follows the current from the pin along the rail to its stack, up the stack one
via layer at a time, along M8 where the stack stands under no strap, through
V8 and down the M9 strap to the nearest source point. A via's resistance is the
run's per-cut figure divided by the cuts that the DEF gives it. Where the strap
has no source point of its own, the last row is taken by difference. ``--at X
Y`` traces the pin nearest a point instead of the worst one::

    python3 scripts/ir_trace.py build/so_ir build/zone_optimizer/final.def --net VSS

The load within 5 um of the worst pin, in uA:

=========================  ==========  ==========  ==========
unit                       so_ir11     so_ir12     so_ir
=========================  ==========  ==========  ==========
``u_window``               97.7        122.0       138.4
repair and port buffers    115.7       90.6        102.7
clock tree                 46.2        46.9        53.2
``u_config``               91.5        43.5        49.3
top-level logic            21.3        30.1        34.2
``u_ingest``               0.4         0.3         0.4
total                      372.8       333.4       378.0
=========================  ==========  ==========  ==========

The worst pin is ``u_window.west_weights_q[26]$_DFF_P_`` (105.03, 184.14) in
run so_ir11 and ``_09770_`` (104.571, 183.6) in runs so_ir12 and so_ir. Run
so_ir2 is traced at ``_09772_`` (104.544, 183.6), the pin nearest the old worst
point. The path of each pin's current:

==================  ==============  ==============  ==============  ==============
segment             so_ir11         so_ir12         so_ir           so_ir2
==================  ==============  ==============  ==============  ==============
load from the rail  56.6 uA         67.2 uA         76.2 uA         n/a
end to its stack
rail, M1 and M2     7.15 um,        7.61 um,        7.61 um,        1.48 um,
                    5.79 mV         6.14 mV         6.96 mV         0.17 mV
stack current       59.7 uA         76.4 uA         86.7 uA         33.3 uA
V2 and V3, two      1.03 mV         1.31 mV         1.49 mV         0.57 mV
cuts each
V4 to V7, one cut   2.39 mV         3.06 mV         3.47 mV         1.33 mV
each
M8, 0.23 um         none            none            none            3.22 um,
                                                                    0.13 mV
V8                  0.11 mV         0.15 mV         0.17 mV         0.00 mV
M9 strap at         3.40 mV,        2.48 mV,        2.73 mV,        no source
x = 112.181 um to   1.39 mA at      0.96 mA         1.06 mA         point on the
y = 160.365 um      most                                            strap, 2.77 mV
                                                                    by difference
sum                 12.72 mV        13.14 mV        14.81 mV        4.97 mV
sign-off            12.77 mV        13.22 mV        14.91 mV        4.97 mV
==================  ==============  ==============  ==============  ==============

The drop adds up from three parts of the grid, and the spot is the only place
on the die where all three meet:

* The rail end has no stack. No rail-end stack stands within 3 um of a macro's
  pin edge, and beside S0 and S1 the nearest VSS strap (x = 102.181 um) lies
  over the macro, so every VSS rail end on the west side of the window channel
  runs 7.6 to 7.9 um to its first stack, under the strap at x = 112.181 um.
  This is half of the drop.
* The stack is weaker than the budget assumed. It has two cuts on V2 and V3 but
  one on V4 to V7, 57.2 ohm in all (the budget took about 40 ohm), and it
  carries the whole rail end's load.
* The VSS source points stand far to the south. The top row of VSS bumps feeds
  the straps at y = 160.4 um, 23 um below the top rows, while VDD's top row
  reaches y = 180.4 um, so the M9 strap adds 2.5 to 3.4 mV that VDD does not
  see. The other VSS rail ends beside S0 and S1 read less in run so_ir: 10.2 mV
  at (105.1, 170.1), 8.6 mV at (104.9, 138.2) and 8.7 mV at (105.0, 58.3),
  with less load and, in the lower half, nearer sources.

Every pin edge has such a gap for one of the two nets:

=================  ======  ===========================================
pin edge           net     first stack from the rail end, release 1.2
=================  ======  ===========================================
H0 and H4          VDD     7.0 um
H1 and H5          VDD     8.5 um
S0 and S1          VSS     7.85 um
S2 and S3          VDD     6.9 um
H2 and H6          VDD     5.4 um
H3 and H7          VSS     6.1 um
field macros       VSS     7.7 um
=================  ======  ===========================================

The VDD worst point of run so_ir is the same case at H1: the leaf buffer
``clkbuf_leaf_0_clock_tap_1`` (54.6 uA) stands 3.8 um from a VDD rail end, 4.70
um from its stack, and the rail takes 6.46 mV of its 10.57 mV.

Release 1.1 against release 1.2
-------------------------------

At the same clock the VSS worst point rose by 0.45 mV (12.77 to 13.22 mV). The
M9 strap's share fell by 0.92 mV, since the macro clock gates of release 1.2
cut the current that the mesh carries (1.39 mA to 0.96 mA at the top of the
strap). The share on the rail and the stack rose by 1.30 mV, because the worst
rail end carries more current and carries it further:

* In release 1.2 the worst rail (y = 183.6 um) holds the leaf buffer
  ``clkbuf_leaf_16_u_window__0431_`` of the window's gated clock (26.8 uA at
  709.2 ps), 1.8 um from the rail end and 6.1 um from the stack. Its rail end
  draws 67.2 uA in all, and its stack 76.4 uA.
* In release 1.1 the worst rail (y = 184.14 um) held no clock buffer. Its rail
  end drew 56.6 uA, most of it from repair and port buffers (31.8 uA), and its
  stack 59.7 uA. The window's leaf buffer on the top rows
  (``clkbuf_leaf_29_u_window__0431_``, 25.3 uA) stood on the rail at
  y = 183.6 um, 3.9 um from its end, which read 11.0 mV.

Around the spot the load fell (372.8 to 333.4 uA within 5 um), because the
gated configuration registers draw half as much. The rebuilt clock tree of
release 1.2 put the window's leaf buffer 2 um nearer the stackless rail end,
on the rail that already carried the most current.

The change
----------

``flow/pdn.tcl`` now gives each rail end inside a pin band a stack on the first
M3 track outside the band, 3 um from the macro edge, moved away from the macro
until no stack of the other net on a neighbouring rail stands within 0.3 um.
A rail end gets none where a stack of its own net stands within 4 um of that
place. The floorplan stage reported::

    pdn: 933 stacks of VDD added at the edges of the pin bands
    pdn: 936 stacks of VSS added at the edges of the pin bands

They stand at the pin edges of H0 and H4, H1 and H5, S2 and S3 (VDD) and of
S0 and S1, H3 and H7 and the field macros (VSS), each 1.7 to 2.3 um from its
rail end. H2 and H6 keep their 5.4 um, because the VDD strap at x = 177.181 um
stands within 4 um of the band's edge. The rail ends in the band itself still
have no stack, so the wires to the pins cross them as before. The M9 straps
are unchanged, and ``scripts/power_sources.py`` gives the same source points
from the new DEF.

Layout
------

The flow from the floorplan at 625 ps (``make final``, run band-625) stopped at
global routing, with no overflow, because slow setup after repair missed by
more than the stage allows (5% of the period)::

    groute: no overflow after global routing
    groute: repaired, slow setup WNS -34.6 ps, TNS -5555.9 ps, hold WNS 16.2 ps
    Error: groute.tcl, 84 groute: setup WNS -34.6 ps or hold WNS 2.2 ps is too far from closure for detailed routing

The same netlist with release 1.2's grid, in another clone (run
rel12-grid-625), stopped at the same stage on overflow at 2 gcell edges
(1 track, at the S2 and S3 corner of the middle channel, (144.78, 85.5)),
after -56.0 ps of slow setup at the clock tree stage. Release 1.2's netlist
therefore does not route at 625 ps with either grid. The layout was built
instead with release 1.2's functional constraints at 709.2 ps (``make final
FUNC_SDC=...``, a copy of the committed ``constraints/func.sdc``), as release
1.2 was, and sign-off judged it at 625 ps::

    groute: no overflow after global routing
    groute: repaired, slow setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 25.8 ps
    route: 0 violations after detailed routing
    final: slow setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 39.5 ps, TNS 0.0 ps
    final: fast setup WNS 158.2 ps, TNS 0.0 ps, hold WNS 16.1 ps, TNS 0.0 ps

Result
------

Runs so_ir2 and so_drc2 on that layout::

    PASS  routing      6 of 6 items passed, 557 s
    PASS  power        3 of 3 items passed, 635 s
    PASS  ir           2 of 2 items passed, 847 s
    PASS  drc          3 of 3 items passed, 1165 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 53496 markers lie in 16 rules that stock blocks break too, and are not judged

=================  ===============================  ===============================
figure             release 1.2 layout, so_ir        new grid, so_ir2
=================  ===============================  ===============================
VDD drop           10.6 mV, 1.51%,                  7.99 mV, 1.14%,
                   ``clkbuf_leaf_0_clock_tap_1``    ``clkbuf_leaf_2_clock_tap_2``
                   (62.478, 82.89)                  (105.624, 115.83)
VSS drop           14.9 mV, 2.13%, ``_09770_``      11.0 mV, 1.57%,
                   (104.571, 183.6)                 ``clkbuf_0_clock_tap_3``
                                                    (167.184, 92.88)
VSS at the old     14.9 mV                          4.97 mV
worst point
VSS pins over      69                               6
10 mV
workload power     101.01 mW                        100.75 mW
=================  ===============================  ===============================

The new VSS worst point is ``clkbuf_0_clock_tap_3`` (BUFx16f, 58.6 uA), the
tree builder's root buffer under tap 3, in the middle channel of lanes C. It
stands on a rail 5.00 um from its stack at x = 172.181 um, and the rail takes
7.02 mV of its 11.01 mV. The clock tree stage gives stacks to the trunk
buffers by name, but not to the buffers that the tree builder adds under a
tap, and the release 1.2 layout had no such buffer under tap 3. The VDD worst
point is a leaf buffer of tap 2 (68.1 uA) 1.56 um from its stack, where the
rail takes 2.24 mV and the stack 4.59 mV of its 7.99 mV.

The deck's 111 windows held 628 of the 1,873 new stacks, at all six pin edges.
Near the new stacks it marks the same via enclosure rules (V2.M3.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2) that it marks at every older stack, all
of them among the unjudged rules of stock blocks.

On the release 1.3 layout
-------------------------

The release 1.3 layout has the new stacks and the 625 ps netlist. Sign-off's
whole run with ``--record`` on it (working build of commit ``fd83734``) read
both rails well within the limit, and ``scripts/ir_trace.py`` gave the worst
points:

=====  ==================  ==================================================
rail   drop                worst point
=====  ==================  ==================================================
VDD    7.41 mV, 1.06%      ``clkbuf_2_3__f__06160_`` (172.152, 85.05)
VSS    7.80 mV, 1.11%      ``clkbuf_leaf_10_u_window__0431_`` (117.288, 17.82)
=====  ==================  ==================================================

Release 1.2's VSS worst point (104.571, 183.6) reads 2.99 mV on this layout.
Both worst points are clock tree buffers that the tree builder placed, which
get no stack of their own.

What was not checked
--------------------

* The layout of this record was built at 709.2 ps from release 1.2's netlist,
  which stops at global routing at 625 ps with either grid. The release 1.3
  netlist does route at 625 ps, and the speed grade's run record gives both
  rails of its layouts with and without the new stacks.
* The new grid ran the power, ir, routing and drc checks only. LVS, antennas,
  timing and the rest of sign-off were not run on it, and the deck judged 111
  of 551 windows.
* The gain at each pin edge other than that of S0 and S1 was read from the
  whole-die figures only, not traced edge by edge.
