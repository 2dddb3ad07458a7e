Level ceiling ECO
=================

Release 1.4 adds the level ceiling (interface, register ``level_max``) to the
signed-off base of commit ``aed3525`` (runs record, *Base with spare cells*)
as an ECO on its routed database. The RTL puts the minimum on the level write
data of S0 and S1 (specification, *Pipeline*), so the patch holds the
``level_max`` shadow and active registers, 16 ten-bit compares and 160
selects, each select at the write multiplexer pin of a level bit.

Metal only
----------

Three attempts wired the patch onto the spare cells with metal alone. Each
passed the comparison with its start (no cell added, removed, moved or
resized, fill and supply wiring unchanged) and sign-off's ``equiv``, ``rtl``,
``frozen`` and ``structure`` checks, and none met the clock. The runs record
*Level ceiling patch on spare cells* gives each run.

=================================  ============  ============  ============
figure                             attempt 1     attempt 2     attempt 3
=================================  ============  ============  ============
spare plan                         90 modules    144 modules   144 modules
synthesis of the patch             area, fixed   area          170 ps from
                                   select forms                ``slot_q``
patch cells                        954           916           908
largest share of one spare type    93% OA21      62% AO22      53% AO22
spare distance, mean / largest     48 / 189 um   34.7 / 142    30.6 / 118
                                                 um            um
setup WNS, slow corner             -2,044.7 ps   -2,589.8 ps   -1,181.2 ps
hold WNS, fast corner              +7.7 ps       +15.9 ps      +15.9 ps
=================================  ============  ============  ============

A compare is a chain of about ten gates, and a module holds one ``AO21``,
``OA21`` and ``OR2``, so each chain hops across modules 20 to 120 um apart on
``x1`` gates, and the active ceiling register's ten bits reach all 16
compares and 160 selects. The patch needs about a third of the die's spares,
where the window channel, beside the write pins, holds a quarter of them. The
miss stands in ``signoff/pending`` with the best figure, -1,181.2 ps.

Patch with new cells
--------------------

The release makes the change as an ECO that keeps the placement of every
base cell (back-end notes, *Patch with new cells*). Synthesis maps the patch
onto new LVT and SLVT cells for timing, and its 20 registers go on spare
flops, which already have a clock leaf, a place in a scan chain and the scan
enable. The stage ran on the base rebuilt from ``aed3525``. Since ``0722e24``
it runs, as ``make eco``, on the base that the checkout's own sources build and
``make base`` checks, and writes the same final DEF:

=====================================  ==========================================
figure                                 value
=====================================  ==========================================
new cells                              1,005: 395 buffers, 237 ``AO22``, 139
                                       inverters, 67 ``OA22``, 58 ``AO21``, 22
                                       ``AO32``, 17 ``AND2``, 16 ``AO221`` and 54
                                       others
spare flops used                       20 of 288, in 11 modules of the window
                                       channel; 268 flops and every spare gate
                                       left
distance of a used spare flop to the   0.9 to 6.0 um (Manhattan, to the mean of
cells it joins                         the other pins on its ``D`` and ``QN`` nets)
base cells moved, removed, resized     0
fill cells removed under new cells     1,322, with 1,981 new fill cells
                                       (``PATCH_FILLER_*``) in the gaps
nets rerouted                          1,971
layers whose wires changed             M1 to M7 and the vias between them; M8
                                       and M9 unchanged
=====================================  ==========================================

Each register's output and each ``slot_q`` bit is read through a buffer of
its own beside the register, because the compares' load added 40 to 50 ps to
the clock-to-output of the ``x1`` level registers. The select takes each
level bit's multiplexer pin at the end of the bit's hold buffers, so the
level keeps them and the compare skips them.

Worst paths before and after, from the final reports of the base and of the
patched layout:

=====================  ===========  ======================================================  ==========  ==========
unit                   check        path                                                    base        patched
=====================  ===========  ======================================================  ==========  ==========
decoder                setup, slow  ``hist_tlast`` to ``u_config.apply_q``                  +23.2 ps    +23.1 ps
decoder                hold, fast   ``shadow_q[196]`` to ``shadow_q[479]/SI``               +18.3 ps    +18.3 ps
zone updaters          setup, slow  ``valid_q[2]`` to ``filter_product_q[15]`` (lane 2)     +11.7 ps    +11.7 ps
zone updaters          hold, fast   ``step_high_q[4]`` to ``step_low_q[9]/SI`` (lane 4)     +18.2 ps    +18.2 ps
result assembler       setup, slow  base: ``pass[1]`` to ``slot_q[13]``; patched:           +33.4 ps    +24.7 ps
                                    ``slot_q[369]`` to S1 ``wd_in[82]``
patch                  setup, slow  ``spare_067_flop_1`` (``active_level_max_q[9]``) to      none        +21.9 ps
                                    S0 ``wd_in[9]``
patch                  hold, fast   ``spare_066_flop_1`` to a chain neighbour's ``SI``      none        +27.4 ps
whole layout           setup, hold                                                          +11.7 /     +11.7 /
                                                                                            +15.1 ps    +14.8 ps
=====================  ===========  ======================================================  ==========  ==========

The patch touches neither the decoder's own paths nor the updaters', whose
worst paths keep their slack. The new worst paths of the result assembler are
the level bits' way through the selects. Hold over the whole layout fell by
0.3 ps at the fast corner.
