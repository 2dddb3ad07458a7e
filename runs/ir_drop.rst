Static IR drop
==============

The whole sign-off runs on the routed layout read the static drop at the bump
sources of ``signoff/power_sources.toml`` far over the specification's 2% a
rail::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 20.789 % (at most 2), 146 mV at u_hist_ram7.u_macro (237.868, 134.808)
            fail drop/VSS: 23.18 % (at most 2), 162 mV at u_state_ram0.u_macro (94.666, 50.544)

These lines come from the third whole run, on the layout of commit
``048a440``. The second run, on an earlier layout with the same grid, read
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

Not done: no flow script carries the mesh yet, no route has run with it, and
the cells' figures of the own analysis rest on a default activity. The miss
stands in ``signoff/pending``.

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
track short. A stack for the rails of that buffer alone, added after the clock
tree, is the next step. It is not done, and the whole sign-off run has not
read this layout.
