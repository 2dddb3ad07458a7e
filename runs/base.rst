Base with spare cells
=====================

The base of release 1.4 is release 1.3's function and bench laid out at
625.0 ps with the spare modules of the floorplan (*Spare cells*), and with the
findings of the review of release 1.3 fixed: supply stacks for the tree
builder's strong buffers, the tap balance's overshoot, and the flow's target
on the input ports (back-end notes, *Clock structure* and *Port budgets*). It
took six layouts. Each ran the whole flow at four threads from release 1.3's
synthesized netlist (81,517 cells).

================================  =========  =========  =========  =========  =========  =========
figure, slow corner               run A      run B      run C      run D      run E      run F
================================  =========  =========  =========  =========  =========  =========
modules                           96         90         144        144        144        144
cells                             1,920      1,800      3,600      3,600      3,600      3,600
modules placed                    after      after      after      before     before     before
                                  global     global     global     global     global     global
repair price of period            default    default    default    default    10%        10%,
                                                                                         threshold
                                                                                         kept
placement, setup WNS              -20.1 ps   -48.6 ps   -22.5 ps   -6.0 ps    0.0 ps     -6.1 ps
tap means before the balance      not        up to      289.0 to   284.0 to   not        not
                                  recorded   330.4 ps   331.2 ps   319.1 ps   recorded   recorded
clock tree, setup WNS             -53.9 ps   -50.0 ps   -48.9 ps   -32.5 ps   -12.6 ps   -24.3 ps
global route, after repair        overflow   -25.6 ps   not        -23.3 ps   +4.1 ps    +2.4 ps
                                                        recorded
routed                                       -19.1 ps              -17.7 ps   +11.3 ps   +5.7 ps
ECO stage (port budgets 5 ps                 -22.7 ps              +7.7 ps    +11.2 ps   +11.9 ps
tighter)
final, setup / hold (fast)                   -17.7 /               +7.6 /     +11.3 /    +11.9 /
                                             +7.8 ps               +15.5 ps   +15.3 ps   +12.4 ps
SLVT share of the final netlist                                    21.5%      39.2%      11.8%
================================  =========  =========  =========  =========  =========  =========

Run A placed the modules after global placement on ten even rows, so two rows
stood at the edges of the middle channel and six modules over the columns,
where the middle channel has no rows. Global routing left one track over at
(76.4, 99.8) um, at the mouth of the middle channel in lanes B. Run B kept the
rows out of the middle channel. It routed, but missed setup by 17.7 ps, on the
updaters' filter multiplier and the ``field_tready`` port, and its taps were
balanced to 330.4 ps, 20 ps later than in release 1.3.

Run C had the denser plan of the floorplan (two columns of modules in lanes B
and D, three in the window channel). Tap 4 spread from 319.1 to 373.4 ps before
the balance, against 304.6 to 340.0 ps in a control layout without spares. Its
lane gated trees had four levels where the control had three, and the tree
builder balanced the tap's free registers to them. The spare flops were not
the cause: with their clock pins held off the tree until it stood, tap 4 still
spread from 319.6 to 363.3 ps. The spares' place was. Legalized among the
logic after global placement, they spread the lanes' registers.

Run D placed the modules legal and fixed before global placement, so that the
placer puts the logic around them. Placement met setup within 6 ps, tap 4
stayed within 9 ps of the others, and the ECO stage reached +7.7 ps, as much
as release 1.3's flow had. Run E added the repair settings of the layout tool
(``tools/repair.tcl``): repair may spend 10% of area for 1% of period. Every
stage after placement then met setup, global routing after repair for the
first time at 625 ps. But repair bought most of that speed with threshold
swaps, and ``make check-vt`` read 39.2% SLVT against the specification's 28%.
Run F keeps each cell's threshold in sizing, so that repair sizes and buffers
within a threshold and only the ECO stage swaps LVT cells for their SLVT twins.
It met setup at every stage after global routing and ended at 11.8% SLVT, half
of release 1.3's share.

Hold at the fast corner ended at the ECO stage's target of 12 ps on run F
(12.4 ps, 11.9 ps at sign-off). The worst path ran from the ingest's
``write_data_q`` through one inverter to the write data of three histogram
macros, with 283 ps of setup to spare, and hold repair left it alone. An ECO
stage aimed at 15 ps also ended at 12.2 ps. The ECO stage now aims at 15 ps,
release 1.3's margin, and puts a ``BUFx2`` in front of each SRAM data pin that
repair leaves under the target with over 100 ps of setup. On run F's routed
layout it padded one pin in its second round, and the final report read
+11.7 ps of setup and +15.1 ps of hold. That layout is the base.

Sign-off
--------

Sign-off's whole run with ``--record`` on that layout (commit ``af9fb2d``,
final DEF SHA-256 ``4f64e518...``) ended ``SIGNOFF PASS`` with 28 checks, and
renewed ``runs/signoff.csv``. Every own check of ``make signoff`` passed on it.

====================================  ======================  ======================
figure                                release 1.3             base
====================================  ======================  ======================
setup, slow corner                    +7.1 ps                 +15.4 ps
hold, fast corner                     +15.0 ps                +14.9 ps
clock skew, slow (``check-clock``)    52.9 ps                 40.8 ps
clock insertion, slow                 340.2 ps                332.2 ps
static IR drop, VDD / VSS             1.06% / 1.11%           0.91% / 0.98%
power at the workload                 101.76 mW               103.86 mW
SLVT share                            21.48%                  11.46%
placed cells                          100,411                 106,374
scan chains                           855 to 856 flops        873 to 874 flops
scan enable tree, ``SE`` pins         13,727                  14,015
====================================  ======================  ======================

The worst setup path runs from the ``field_tready`` port to the field
streamer's ``out_data_q[16]``, and the worst hold path from the same port to
its ``count_q[1]``, at the port's minimum input delay of 0. The worst drop
points are a zone updater cell on VDD (6.34 mV) and a ``BUFx12f`` two levels
under a gated clock on VSS (6.88 mV), which now has a stack of its own. Hold
stands 0.1 ps under release 1.3's. The power is 2.1 mW higher: the 288 spare
flops are clock sinks, and repair spent more area at its higher price, while
the smaller SLVT share saved leakage.
