Speed grade of 625 ps
=====================

Release 1.2 closed the block at 709.2 ps with +14.6 ps of setup at sign-off.
The 1.6 GHz grade takes 84.2 ps off the period and leaves every other target
as it was. The release 1.2 layout, timed at 625 ps by sign-off's slack check
with no new layout, missed setup by 69.6 ps at 2,046 of 29,036 endpoints. Hold
read +14.6 ps, as before. The back-end notes (Timing, *Speed grade of 625 ps*)
give the failing groups of that layout and how each closes. The runs below
decided the changes.

Each run is the whole flow from synthesis, four threads, with the RTL and flow
of the commit named. The figures are the flow's own stage lines, slow setup
after repair at global route and at the final layout (hold at the fast
corner), then sign-off's slack, power and IR checks on the final layout, and
``make check-clock`` at the slow corner.

=====================================  ==========================  ==========================
figure                                 run A, commit ``be68214``   run B, commit ``271cd8f``
=====================================  ==========================  ==========================
change                                 synthesis at 625 ps, RTL    A with the zone updater's
                                       and flow of release 1.2     configuration copy, taps
                                                                   balanced on their mean,
                                                                   synthesis at high effort
synthesized cells                      82,580                      81,517
SLVT after placement                   21.7%                       16.9%
global route, before repair            -29.8 ps                    -30.2 ps
global route, after repair             -18.1 ps, no overflow       +3.2 ps, no overflow
routed                                 -14.0 ps                    +7.3 ps
final, setup / hold                    -11.7 / +12.9 ps            +8.7 / +16.2 ps
sign-off setup / hold                  -10.9 / +12.9 ps            +7.9 / +15.2 ps
endpoints missing setup at sign-off    24 of 29,036                none
power at the workload                  101.21 mW                   101.70 mW
IR, VDD / VSS                          1.50% / 1.63%               1.45% / 1.46%
clock skew, slow corner                57.3 ps                     43.7 ps
clock insertion delay, slow corner     343.0 ps                    335.2 ps
=====================================  ==========================  ==========================

Run A
-----

Synthesis at the new clock alone took the gain lanes' stages from -70 ps to
within 5 ps of the clock, because the release 1.2 netlist was built for
709.2 ps (its adder from ``tree_sum_q`` to ``row_sum_q`` was 18 cells deep).
The worst group left after routing ran from the configuration decoder's
``active_q`` to the zone updaters' filter multiplier (``filter_product_q``) at
-11.7 ps, with a clock term of 102 ps where the lanes' own stages have 55 to
60. The active registers sit on the decoder's gated clock at 318 ps, and lane
5's updater is clocked at 248 ps (early derate). The routed tree showed why
lane 5 is early:

=============  =======  ========  ========  ========
tap            sinks    earliest  latest    mean
=============  =======  ========  ========  ========
clock_tap_0    1,741    313.7     327.4     318.1
clock_tap_1    2,863    319.9     334.8     326.4
clock_tap_2    3,963    305.2     343.0     318.5
clock_tap_3    1,650    319.1     339.0     325.6
clock_tap_4    2,980    285.7     322.2     297.7
clock_tap_5    361      317.8     320.6     319.4
=============  =======  ========  ========  ========

The taps were balanced on each tap's latest register. Tap 4's latest register
was within the tolerance of the others, while the bulk of its registers, the
histogram capture registers and lane 5, stood 20 to 30 ps earlier, and its
earliest register set the skew over all sinks (57.3 ps of the 60 allowed).
The clip energy and adder tree stages came next, at -5 ps.

Run B
-----

Three changes went in together, each for one cause of run A:

* The zone updater keeps its own copy of ``mu`` and ``step_shift`` and picks
  each filter coefficient into a register a cycle ahead of its multiply
  (specification, *Pipeline*). That takes the decoder's gated clock and the
  wire across the die off the multiplier's cycle.
* The clock tree balances the taps on their registers' mean arrival.
* Synthesis runs at high effort, for the clip energy and adder tree stages.

Global route then met setup after repair with no overflow, and the final
layout read +8.7 ps. The skew fell to 43.7 ps, with the earliest register at
291.5 ps where it was 285.7. SLVT fell to 16.9% after placement.

Sign-off's slack check then passed setup and hold in both modes at every
corner. Its worst setup path runs from the ``field_tready`` port to the field
streamer's ``count_q`` at +7.9 ps, through the port's fixed budget of 355 ps.
The filter multiplier's path from ``step_q`` read +10.4 ps. The power was
0.5 mW above run A's.

Runs C, D and E
---------------

Run C added the timed scan enable (commit ``92bdc46``): the port buffer on
``scan_en`` and the ECO's hold repair with ``scan_en`` free. Run D added the
stacks at the macro pin bands of the IR trace (commit ``637d818``, run record
*VSS drop at 625 ps*). Run E added the ECO's threshold swap on the paths
between zero and the setup target (commit ``fd83734``). Runs C and D are whole
flows. Run E reran the ECO and final stages of run D's routed layout.

=====================================  ================  ================  ================
figure                                 run C             run D             run E
=====================================  ================  ================  ================
SLVT after placement                   15.9%             18.2%             18.2%
global route, after repair             +11.8 ps          -0.8 ps           as run D
routed                                 +7.5 ps           +5.3 ps           as run D
ECO, best round                        not recorded      +5.2 ps           +11.9 ps
final, setup / hold                    +11.7 / +15.7 ps  +3.1 / +15.9 ps   +9.8 / +15.9 ps
sign-off setup / hold                  +11.9 / +15.3 ps  -0.002 ps, 1      +7.1 / +15.0 ps
                                                         endpoint
power at the workload                  102.08 mW         not run           101.76 mW
IR, VDD / VSS                          1.37% / 1.65%     not run           1.06% / 1.11%
=====================================  ================  ================  ================

The new grid moved the placement, and run D's one failing endpoint at
sign-off was the path from the ``hist_tvalid`` port to the configuration
decoder's ``ready_q``. The flow read +4.0 ps there, so its ECO stage, whose
later rounds repair setup only below zero, left it alone. Its cells after the
port buffer were SLVT already, and ``ready_q`` is clocked 42 ps before the mean
arrival that the port budget counts from. Run E's ECO swaps the LVT cells on
the paths between zero and its 10 ps target for their SLVT twins, which keep
footprint and pins, so no wire is touched. It swapped one cell, the port's
input buffer (``BUFx2``), and sign-off then read +7.1 ps on that path, still
the worst.

The clock skew at the slow corner (``make check-clock``) is 52.9 ps on run E,
against 43.7 ps on run B. The earliest sinks are again the histogram capture
registers of tap 4 (287.3 ps) and the latest is ``u_state_ram2``'s clock pin
(340.2 ps). The tap balance on the mean left tap 4's bulk early once more on
this placement. The margin to the 60 ps limit is 7.1 ps, where release 1.2
left 3.5 ps.

Run E is the release layout. Sign-off's whole run with ``--record`` on it
ended ``SIGNOFF PASS`` with 28 checks, and renewed ``runs/signoff.csv``. The
new grid took VSS from 1.65% on run C to 1.11%, and VDD from 1.37% to 1.06%.
