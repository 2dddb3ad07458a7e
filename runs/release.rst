Release run
===========

Release 1.0 takes its figures from one ``make signoff`` in a fresh clone at
commit ``223cfa0``, with ``build`` linked to an empty folder. The flow built
the layout from synthesis on (its scripts are those of commit ``71f5876``),
wrote and read back the views, and ran the whole sign-off run and the
project's own checks. A second build of the same flow in the working checkout
gave a byte-identical final DEF, netlist and SPEF.

::

    PASS  slack        42 of 42 items passed, 856 s
    PASS  ir           2 of 2 items passed, 4078 s
            drop/VDD: 1.7856 % (at most 2), 12.5 mV at clkbuf_4_7__f_clock_tap_1 (59.265, 153.63)
            drop/VSS: 1.2137 % (at most 2), 8.5 mV at hold22031 (105.813, 170.64)
    PASS  drc          3 of 3 items passed, 5321 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=14228 wire_length_um=1.1517e+06 power_mw=153.56 period_ns=0.7092
             setup_slack_ns=0.013278 hold_slack_ns=0.014202 ...
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan: PASS, 1547 bits checked on 16 chains
    PASS: check_slices
    four_state: PASS
    signoff: the sign-off command and every own check passed

The five checks that do not apply have nothing to judge here: the
configuration freezes no file, the kit has no antenna rules, no rebuilt view
and no hardened block are listed, and no planted fault is listed.

The README's target table gives this run's figures. Before the run, the slack
figures of ``runs/signoff.csv`` had been renewed from the same layout with
``signoff run --only slack --record``, which read the same setup and hold
slack (+13.3 ps and +14.2 ps). The record check of the release run compared
against the file of ``223cfa0``, which still held the third run's figures,
and passed within its limits. The renewed file is committed after it.

=================================  ===================================
figure                             release run
=================================  ===================================
setup slack, worst                 +13.3 ps (slow, func)
hold slack, worst                  +14.2 ps (fast, func)
shift mode setup / hold            +397.5 ps / +14.8 ps
IR drop VDD / VSS                  1.79% / 1.21%
DRC / router violations            0 / 0
clock insertion, slow              362.0 ps at ``u_hist_ram2.u_macro/clk``
clock skew, slow                   52.4 ps
SLVT share                         14.76% of 99,273 cells
power at the workload              153.56 mW (107.29 mW in the SRAMs)
line / branch coverage             99.6% / 99.2%
mutants caught                     96.7% (three survivors)
=================================  ===================================

The mutant check passes with three survivors, none of them caught by the
sign-off bench:

* ``rtl/histogram_crossbar.sv:40``, ``capture_valid_q`` stuck at 1,
* ``rtl/iteration_sequencer.sv:461``, a constant bit of the chain age loop,
* ``rtl/zone_updater.sv:42``, the condition on ``gather_valid`` inverted.

They have no test of their own yet.

The equivalence chain of CI (``make final-equiv``) was run on the identical
build in the working checkout after the release run::

    equiv: PASS, place.v equals the RTL (60 s)
    equiv: PASS, final.v equals the placed netlist, and so the RTL (6 s)

``make views``, run there again after the release run with its sign-off
report in place, wrote the power model with the workload figure
(153.56 mW, 107.29 mW in the macros) and read every view back. The DRC check ran the deck on 111 of the
die's 551 windows, as it draws them, and left 49,517 markers of 15 rules that
stock blocks break too unjudged. The SRAMs are black boxes in DRC and LVS.

Release bars
------------

``signoff run signoff/zone_optimizer.toml --release`` then ran in the same
clone at ``223cfa0``, on the release run's build, with its own output folder.
It applies the release bars, under which an open item fails, and passed::

    PASS  drc          3 of 3 items passed, 4957 s
    PASS  mutants      2 of 2 items passed, 5029 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run.
