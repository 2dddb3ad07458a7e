Level ceiling patch on spare cells
==================================

These runs wired release 1.4's level ceiling onto the spare cells of routed
bases with the patch stage (``make patch``), as a metal-only change. The RTL
puts the minimum on the S0 and S1 write data, so the patch holds the
``level_max`` shadow and active registers on two banks of spare flops, 16
ten-bit compares and 160 selects. The first two runs used a trial base of the
earlier spare plan (90 modules of 15 gates and 3 flops), the last two the base
candidate with 144 modules of 20 gates and 2 flops (run E of the base record).
Base-2 is the stage as committed: synthesis builds the patch for 170 ps from
``slot_q`` to the write multiplexer pin, where the earlier runs gave it about
400 ps and got deeper compares.
Every figure is the stage's own, on wires that it extracted, at the slow corner
for setup and the fast corner for hold.

Results
-------

=============  ========  =====  ==========  ========  ===  ===========  ============  ============  =========
run            base      cells  largest     nets      DRC  setup WNS    from level    from ceiling  hold WNS
                                type share  rerouted       (ps)         registers     registers     (ps)
=============  ========  =====  ==========  ========  ===  ===========  ============  ============  =========
trial-1        90        818    100% OR2    3,441     0    -3187.2      n/a           -3187.2       +7.6
trial-2        90        954    93% OA21    3,865     0    -2044.7      n/a           -2044.7       +7.7
base-1         144       916    62% AO22    3,169     0    -2589.8      -1615.4       -2589.8       +15.9
base-2         144       908    53% AO22    3,161     0    -1181.2      -872.4        -1181.2       +15.9
=============  ========  =====  ==========  ========  ===  ===========  ============  ============  =========

The start bases read -17.7 ps (trial) and +11.3 ps (base candidate) of setup
and +7.8 ps and +15.3 ps of hold. In every run the comparison with the start
passed: no cell added, removed, moved or resized, fill and supply wiring
unchanged. The rerouted nets changed shapes on M1 to M7 and their vias, and
none on M8 or M9.

Cause
-----

Trial-1 had no fan-out limit in the patch, so one ``INVx1`` drove 49 pins
across the die (1,932 ps of slew). Trial-2 and later runs synthesize with a
fan-out limit of 6. What remains is the patch's depth times the length of its
wires. A compare is a chain of about ten gates, and a module holds one
``AO21``, ``OA21`` and ``OR2``, so a chain crosses several modules, and on the
trial plan trial-1 took every OR2 on the die. The worst path of trial-2
passed 17 spare gates of 34 to 405 ps each::

     6   49.9  573.4  262.8 1781.0 ^ spare_009_ao22_1/Y (AO22x1_ASAP7_75t_SL)
     5   53.9  619.5  404.7 2185.8 v spare_024_inv_2/Y (INVx1_ASAP7_75t_SL)

On the base candidate base-1 took 62% of the AO22 on the die and reached up to
142 um from its logic (mean 34.7 um). Built for 170 ps, base-2 took 53% and
reached up to 118 um (mean 30.6 um, median 23.9 um), which halved the miss.
The worst paths start at the active ceiling register, whose ten bits reach
all 16 compares and 160 selects through buffer trees. The paths from the level
registers, which take the place of the base's hold buffers, miss by 872 ps,
and the decoder's paths from the reset synchronizer to the spare flops by
495 ps. The final stage on base-2 (``make patch-final``) read::

    final: slow setup WNS -1181.2 ps, TNS -147474.7 ps, hold WNS 39.2 ps, TNS 0.0 ps
    final: fast setup WNS -404.9 ps, TNS -35892.6 ps, hold WNS 15.9 ps, TNS 0.0 ps
    final: shift slow setup WNS 383.5 ps, TNS 0.0 ps, hold WNS 22.5 ps, TNS 0.0 ps

Checks
------

Sign-off's ``equiv``, ``rtl``, ``frozen`` and ``structure`` checks passed on
trial-2 and on base-2, against the new RTL and its synthesized netlist, with
the start's DEF as the frozen start and M8 and M9 held. On base-2 ``frozen``
counted 0 cells added, removed, resized or moved and 3,160 nets rerouted.
``rtl`` left 245 of 43,381 points (trial-2) and 247 of 43,421 (base-2) to
random runs, all in the lanes' ``filter_product_q``, which the patch does not
reach. ``make equiv-patch`` proved the netlists of trial-2 and of base-2 (its
``final.v``) equal to the new RTL's synthesized netlist, the first in 26 s,
and ended NOT-EQUIVALENT (exit 1) on a copy of trial-2 with the two data
inputs of one select swapped.

A scratch copy of the stage that adds one unplaced ``BUFx2`` before routing
failed at the comparison with ``cells_added 1`` and wrote no ``eco.odb``.

What failed or was not checked
------------------------------

* Setup fails in every run, by 1.6 to 3.2 ns. No run meets the 625 ps clock.
* The first detailed route of base-1 ended with 85 violations over the S1
  column, and that of base-2 with 97. A second call on its result cleared
  them in both, and the stage makes up to three calls.
* Hold of the compare path, which no longer passes the hold buffers of the
  level bits, held in every run (+7.6 ps and more), but it was read only at
  the fast corner of the stage.
* Sign-off was run with ``--only equiv,rtl,frozen,structure``. Its timing,
  DRC and LVS of a patched layout were not run.
