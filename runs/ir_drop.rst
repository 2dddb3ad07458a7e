Static IR drop
==============

The whole sign-off runs on the routed layout read the static drop at the bump
sources of ``signoff/power_sources.toml`` far over the specification's 2% a
rail::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 20.789 % (at most 2), 146 mV at u_hist_ram7.u_macro (237.868, 134.808)
            fail drop/VSS: 23.18 % (at most 2), 162 mV at u_state_ram0.u_macro (94.666, 50.544)

These lines come from the third whole run, on the layout that the flow of
commit ``2997bbb`` builds (commit ``048a440``, which followed it, changed only
the equivalence job). The second run, on an earlier layout with the same grid, read
20.816% and 23.193%, with the worst standard cells at 62 mV on VDD and 109 mV
on VSS and about 40,000 cells over 14 mV on VSS.

Diagnosis
---------

The router's own power-grid analysis was set up with sign-off's resistances
(M8 and M9 0.401 ohm a square, V8 6.3 ohm a cut), the same bump points and the
macro powers, on a copy of the final database. It gave 134 mV (VDD) and
151 mV (VSS) at the same macros, so the macro figures reproduce. Its cell
figures did not match sign-off's, because it used a default activity instead
of the workload's.

Cutting one group of layers at a time to a hundredth of its resistance showed
no single dominant resistance. The cause is how the grid is joined:

* The core M8 straps stop at every macro halo, so the M9 straps over the
  seven macro columns have 27 connections each, against 342 for the straps
  over the cells. Many bumps land on those nearly isolated straps, and the
  VSS cells between x = 160 and 190 um have no bump of their own.
* Each 256x128 macro joins the grid on 4 of its 110 M4 supply rows for each
  net, through the M8 stripes that replaced a stack under every strap when
  those stacks took the M6 tracks over the macros. The M4 rows and the M5 to
  M7 pads carry 45 to 50 mV of each macro's drop.
* The M1 and M2 rails and the two-column stacks between them and the straps
  set most of the cells' drop once the straps form a mesh.

Running every core M8 strap across the macro columns, with a V8 array at
every crossing M9 strap of its net, brought the analysis to 63 mV (VDD) and
64 mV (VSS) at the macros and 96 and 82 mV at the cells, in an edit of a copy
of the database. That is still above 14 mV. Joining more macro rows costs
stacks through M5 to M7 over the macros, and so M6 tracks, which the route
needed every one of.

==========================  ===============  ================  ================
grid                        macros VDD/VSS   cells VDD/VSS     source
==========================  ===============  ================  ================
as built                    146 / 162 mV     62 / 109 mV       sign-off
as built                    134 / 151 mV     112 / 677 mV      own analysis
M8 straps across columns    63 / 64 mV       96 / 82 mV        own analysis
==========================  ===============  ================  ================

The cells' figures of that analysis rested on a default activity. Run again
on the database that sign-off had read, with the workload's activity, the
router's analysis gave sign-off's own figures, so the grid drafts that
followed were compared with it before any route. The last draft read 7.4 and
8.0 mV at the macros and 7.0 and 8.2 mV at the cells (VDD and VSS). Its
rail-end stacks within 3 um of the macros' pin edges left global routing
three tracks short, so the committed grid leaves them out.

New grid, first sign-off reading
--------------------------------

The grid of ``flow/pdn.tcl`` now runs M8 over every rail across the macro
columns, joins 8 (256x128) and 6 (256x64) rows of each net on every macro,
and adds stacks at rail ends and under the clock trunk (the floorplan
document, Power grid). The flow routed it with no overflow and no router
violation. ``signoff run --only ir`` on that routed layout read::

    FAIL  ir           1 of 3 items passed, 650 s
            fail drop/VDD: 3.0763 % (at most 2), 21.5 mV at u_hist_ram4.u_macro_clock_buffer (20.79, 93.15)

VSS passes, and its pending row is removed. The worst VDD point is the SRAM
clock buffer beside the pin edge of ``u_hist_ram4``, inside the 3 um band
where the grid leaves out rail-end stacks because they left global routing one
track short. Stacks for the rails of the clock buffers, added after the clock
tree, follow below.

Stacks for the SRAM clock buffers
---------------------------------

The buffer of ``u_hist_ram4`` stood 1.4 um from the macro's pin edge, on a VDD
rail whose nearest stack was the one under the VDD strap at x = 27.18 um,
6.4 um along the rail. The VSS strap at x = 22.18 um stood 1.4 um from it,
which is why VSS passed. The clock tree stage now places each SRAM clock
buffer 3.5 um out from the pin edge and copies a grid stack onto its VDD and
VSS rails (the floorplan document, Power grid). The first form of that script
recorded its new stacks so that it lost the grid's own stacks on the same
rail, and the router found three VDD spacing faults where a copy stood
0.144 um from a grid stack. With that fixed (commit ``a3be317``), the flow
routed with no overflow and no violation and its final report read +12.5 ps
setup at the slow corner and +11.2 ps hold at the fast corner.
``signoff run --only ir`` on that layout read::

    OPEN  ir           1 of 2 items passed, 1399 s
            fail drop/VDD: 2.0197 % (at most 2), 14.1 mV at clock_spine_driver (21.114, 93.15)

VSS read 8.57 mV (1.22%). Four cells are over 14 mV on VDD, all at the west
end of the clock spine: the spine driver took the place that the SRAM buffers
had left, 2 um from the same pin edge. The driver is now placed 5 um into the
channel, and the trunk buffers (the root, the spine and branch drivers and
the taps) get stacks by the same rule as the SRAM buffers.

With those stacks (commit ``e271323``, 34 stacks beside 26 buffers) and the
routing and ECO changes that followed (the run record of the route, and commit
``71f5876``), the flow again routed with no violation, and the same check on
the layout of ``71f5876`` read both drops within 2%. Its only failing item was
the pending row, which no longer had a miss under it, and the row is removed::

    FAIL  ir           2 of 3 items passed, 1451 s
            fail pending/drop/VDD: nothing fails under the pending row zone_optimizer:ir:drop/VDD: remove the row

VDD read 12.5 mV (1.79%), worst at a leaf clock buffer of tap 1 beside the
pin edge of ``u_hist_ram5`` (59.27, 153.63), and VSS 8.50 mV (1.21%).

=======================================  ===============  ===============  =======================
layout                                   VDD              VSS              worst VDD cell
=======================================  ===============  ===============  =======================
grid of ``7e29e30``                      21.5 mV, 3.08%   within 2%        SRAM clock buffer
SRAM buffer stacks, ``a3be317``          14.1 mV, 2.02%   8.57 mV, 1.22%   spine driver
trunk buffer stacks, ``71f5876``         12.5 mV, 1.79%   8.50 mV, 1.21%   leaf buffer of tap 1
=======================================  ===============  ===============  =======================

The margin to the limit is 1.5 mV on VDD, and the next cells in line are again
clock buffers near pin edges, so a later ECO that adds buffers there must be
checked against it.
