Release runs
============

Release 1.1
-----------

The first release run of 1.1 was one ``make signoff`` in a fresh clone at
commit ``1fe56ea``, with ``build`` linked to an empty folder. The flow built
the layout from synthesis on (its scripts are those of commit ``05b4bd5``),
wrote and read back the views, and ran the whole sign-off run and the
project's own checks. A second fresh clone at the same commit built the same
flow and ran ``signoff run signoff/zone_optimizer.toml --release`` with its
release bars, at the same time. The first clone's final DEF and netlist are
byte for byte those of the working checkout's build of the same flow.

The sign-off command passed in both clones. Of the own checks, the scan shift
check failed::

    PASS  slack        42 of 42 items passed, 1772 s
    PASS  rtl          7 of 7 items passed, 2270 s
            note: not a full proof: 707 of 42727 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 3264 s
            drop/VDD: 1.5184 % (at most 2), 10.6 mV at g_lane[1].u_lane._14842_ (59.4, 71.01)
            drop/VSS: 1.824 % (at most 2), 12.8 mV at u_window.west_weights_q[26]$_DFF_P_ (105.03, 184.14)
    PASS  drc          3 of 3 items passed, 5192 s
    PASS  mutants      2 of 2 items passed, 5273 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS: check_clock
    PASS: check_vt
    PASS: check_slices
    PASS: check_floorplan
    four_state: PASS
    ERROR: tb/models/fakeram_256x128.sv:62: scan_shift_tb.dut.u_hist_ram2.u_macro: write at address 22 is
    the first since reset or a read, but every frame starts at address 0
    signoff: FAILED: scan-shift

The new write-order checks of the SRAM models fired in the scan shift
simulation, where the chains' contents drive the macro pins and no pass
schedule applies. The chains themselves shifted without a timing check
violation. The models now skip the write order when the simulation is given
``+scan_shift``, which only the scan shift run gives (commits ``06d8a2d`` and
``e63bf68``). On the same layout the scan shift check then passed at both
corners, and every bench run passed::

    scan: PASS, 1547 bits checked on 16 chains
    [tchk] timing checks (...): 0 violation(s) on 0 instance(s)

The release bars, second clone::

    PASS  drc          3 of 3 items passed, 5160 s
    PASS  mutants      2 of 2 items passed, 5242 s
            note: survivor 11 (all): rtl/histogram_crossbar.sv:40: u_histogram_crossbar.capture_valid_q stuck at 1
            note: survivor 96 (control): rtl/zone_updater.sv:42: g_lane[3].u_lane.gather_valid inverted as the
            condition of 'if (gather_valid) begin', in the logic of g_lane[3].u_updater.level_q
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run. The rtl check passed with no
``[[retimed]]`` entry in both clones.

The second release run, of both kinds again, was made from fresh clones at
commit ``3fa1b35``, which carries the fix and the renewed power record. Its
final DEF is byte for byte that of the first run, and every figure of its
reports equals the first run's. ``make signoff``::

    PASS  slack        42 of 42 items passed, 1198 s
    PASS  rtl          7 of 7 items passed, 1978 s
    PASS  ir           2 of 2 items passed, 2549 s
    PASS  drc          3 of 3 items passed, 4791 s
    PASS  mutants      2 of 2 items passed, 4849 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS: check_clock
    PASS: check_vt
    scan: PASS, 1547 bits checked on 16 chains
    scan: PASS, 1547 bits checked on 16 chains
    PASS: check_slices
    PASS: check_floorplan
    four_state: PASS
    signoff: the sign-off command and every own check passed

``signoff run signoff/zone_optimizer.toml --release``, second clone::

    PASS  drc          3 of 3 items passed, 4837 s
    PASS  mutants      2 of 2 items passed, 4917 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is signed off at ``3fa1b35``.

The test command of the README ran in a fresh clone at commit ``b113ff6``,
through ``.ci/run`` with ``HOME`` empty, and passed (``ci: 10 passed, 0
failed``), the sign-off front with the new models among its steps.

The record check compared against ``runs/signoff.csv`` of ``1fe56ea``, whose
placement, routing and slack figures had been renewed from the same layout
with ``--record`` before the run. Its power figure, still the third run's
153.51 mW, passed within 2%, and was renewed from the layout afterwards
(152.82 mW, commit ``3fa1b35``).

=================================  ===================  ===================
figure                             release 1.0          release 1.1
=================================  ===================  ===================
setup slack, worst                 +13.3 ps             +22.9 ps (slow, func)
hold slack, worst                  +14.2 ps             +12.3 ps (fast, func)
shift mode setup / hold            +397.5 / +14.8 ps    +384.5 / +15.5 ps
IR drop VDD / VSS                  1.79% / 1.21%        1.52% / 1.82%
DRC / router violations            0 / 0                0 / 0
clock insertion, slow              362.0 ps             337.0 ps
clock skew, slow                   52.4 ps              44.8 ps
SLVT share                         14.76% of 99,273     15.32% of 97,396
cell area (sign-off)               14,228 um2           14,086 um2
wire length                        1.152e6 um           1.069e6 um
power at the workload              153.56 mW            152.82 mW
line / branch coverage             99.6% / 99.2%        99.6% / 99.2%
mutants caught                     29 and 18 of 30      29 and 19 of 30
                                   and 20               and 20
=================================  ===================  ===================

The mutant check drew the same 50 mutants as in release 1.0, whose run had
set one of them (bit 1 of the ``u_hist_ram4`` address) aside by its rule for
RAM pins and drawn one more in its place. The write-order checks of the SRAM
models now catch that one and the ``chain_valid`` mutant. Two survivors are
left, with no test that catches them (verification document, Mutants).

Release 1.0
-----------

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

Release 1.0's release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/zone_optimizer.toml --release`` then ran in the same
clone at ``223cfa0``, on the release run's build, with its own output folder.
It applies the release bars, under which an open item fails, and passed::

    PASS  drc          3 of 3 items passed, 4957 s
    PASS  mutants      2 of 2 items passed, 5029 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run.

Release 1.2
-----------

The release run of 1.2 was one ``make signoff`` in a fresh clone at commit
``78655ea``, with ``build`` linked to an empty folder, and, at the same time
in a second fresh clone at that commit, ``make final views`` followed by
``signoff run signoff/zone_optimizer.toml --release``. Both clones built a
final DEF byte for byte that of the working build of that commit (sha256
``d8720f45...``), on which ``runs/signoff.csv`` had been renewed with
``--record`` before the release commit.

First clone, ``make signoff``, the checks with figures::

    PASS  rtl          7 of 7 items passed, 2424 s
    PASS  power        3 of 3 items passed, 2847 s
    PASS  ir           2 of 2 items passed, 3255 s

The sign-off power is 94.54 mW at the workload in the recording run. The IR
analysis of the release run read VDD 1.33% (9.3 mV) and VSS 1.89% (13.2 mV),
the VSS worst at the west end of the window channel's top rows (104.5,
183.6 um), where release 1.1 read 12.8 mV. The rtl check left 710 compare
points to random cycles, all bits of ``excess_q``, ``step_low_q``,
``step_high_q`` and ``filter_product_q`` in the six lanes.

The first clone ended::

    PASS  drc          3 of 3 items passed, 5887 s
    PASS  mutants      2 of 2 items passed, 5965 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS: check_clock
    PASS: check_vt
    scan: PASS, 1547 bits checked on 16 chains
    PASS: check_slices
    PASS: check_floorplan
    four_state: PASS
    signoff: the sign-off command and every own check passed

The release bars, second clone::

    PASS  drc          3 of 3 items passed, 6049 s
    PASS  mutants      2 of 2 items passed, 6133 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run. Both reports give 94.54 mW,
+14.6 ps of setup, +14.6 ps of hold, 1.89% of IR drop and 70,047 cycles a
frame, the README's figures. The rtl check's note reads "not a full proof:
710 of 42743 compare points rest on 20000 random cycles". The two mutant
survivors of release 1.1 survive again.

The power model of the views was written by ``make views`` before the
sign-off report existed, so it carried no workload power. The same command
line of ``scripts/power_model.py`` was then run again in the first clone on
its sign-off report, and printed ``power: 94.54 mW at the workload, 54.20 mW
of it in the macros``. The other views were not written again.

Release 1.3
-----------

Release 1.3 closes the block at 625.0 ps. ``runs/signoff.csv`` was renewed
with ``--record`` on the working build of commit ``fd83734`` (``SIGNOFF PASS``,
28 checks, the record check not compared), and committed as ``7288628``.

The first release attempt at ``7288628`` did not count. Its ``make signoff``
stopped at the views, before the sign-off run, because the make file's
``signoff`` target still built the views first: an older copy of
``flow/backend.mk``, taken in with the scan enable change, had undone the new
order, and the power model rightly refused to run without a report. The
second clone of that attempt, ``make final`` and ``signoff run --release``,
ended ``SIGNOFF PASS`` with 29 checks. Commit ``e0f0bb2`` restored the order
and changed nothing else that a build reads, and is the release commit.

The release run of 1.3 was one ``make signoff`` in a fresh clone at commit
``e0f0bb2``, with ``build`` linked to an empty folder, and, at the same time
in a second fresh clone at that commit, ``make final`` followed by ``signoff
run signoff/zone_optimizer.toml --release -j 6``. Both clones, the clones of
the first attempt and the working build of ``fd83734`` built the same final
DEF, byte for byte (sha256 ``0c1d0b028431bc2e...``).

First clone, ``make signoff``. The sign-off run came first, then the views,
whose power model took its workload figure from that run's report, then the
picture and the own checks::

    PASS  drc          3 of 3 items passed, 3148 s
    PASS  mutants      2 of 2 items passed, 3250 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    power: 101.76 mW at the workload, 55.29 mW of it in the macros
    PASS: check_views
    PASS: check_view_timing
    PASS: check_view_timing
    PASS: check_view_gds
    PASS: check_clock
    PASS: check_vt
    scan: PASS, 1541 bits checked on 16 chains
    scan_enable_tree: PASS
    PASS: check_slices
    PASS: check_floorplan
    four_state: PASS
    signoff: the sign-off command and every own check passed

The scan shift line appears once for each corner, slow and fast. No view was
written or mended after the run.

The release bars, second clone::

    PASS  rtl          7 of 7 items passed, 1518 s
    PASS  drc          3 of 3 items passed, 2227 s
    PASS  mutants      2 of 2 items passed, 2334 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run, and gives 101.76 mW at the
workload (55.29 mW in the macros), +7.1 ps of setup, +15.0 ps of hold, IR
drop of 1.06% on VDD and 1.11% (7.80 mV) on VSS, and 70,047 cycles a frame,
the README's figures. The rtl check's note reads "not a full proof: 711 of
43193 compare points rest on 20000 random cycles", all bits of the same four
product registers as before. The second clone of the first attempt read 246
of 43193 on the same netlist. The two mutant survivors of release 1.1
survive again (``capture_valid_q`` stuck at 1, and ``gather_valid`` inverted
as the load enable of lane 3's ``level_q``).

Worst paths
~~~~~~~~~~~

From the second clone's sign-off reports. The worst setup path at the slow
corner in functional mode runs from the ``hist_tvalid`` port, launched at the
reference register's late clock arrival (309.0 ps) plus its 320 ps budget, to
the configuration decoder's ``ready_q``, clocked early on tap 2 (times in
ns)::

    Startpoint: hist_tvalid (input port clocked by clk)
    Endpoint: u_config.ready_q$_SDFF_PP1_
    Path Type: max
                                  0.3200    0.6290 ^ input external delay
         1    2.4368    0.0160    0.0046    0.6336 ^ hist_tvalid (in)
         1    7.4476    0.0433    0.0326    0.6661 ^ input11076/Y (BUFx2_ASAP7_75t_SL)
                        0.0111    0.0000    0.8401 ^ u_config.ready_q$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)
                                            0.8401   data arrival time
                        0.0221    0.0011    0.8908 ^ u_config.ready_q$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0210    0.8698   clock uncertainty
                                 -0.0226    0.8472   library setup time
                                            0.8472   data required time
                                            0.0071   slack (MET)

The worst hold path at the fast corner in functional mode is a scan
connection inside lane 0, from ``tree_carry_q[17]`` to the ``SI`` pin of
``product_sum_q[3][15]``::

    Startpoint: g_lane[0].u_lane.tree_carry_q[17]$_DFF_P_
    Endpoint: g_lane[0].u_lane.product_sum_q[3][15]$_DFF_P_
    Path Type: min
                        0.0102    0.0007    0.1814 ^ g_lane[0].u_lane.tree_carry_q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.1957    0.0189    0.0316    0.2130 v g_lane[0].u_lane.tree_carry_q[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0190    0.0001    0.2132 v g_lane[0].u_lane.product_sum_q[3][15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2132   data arrival time
                        0.0117    0.0012    0.2100 ^ g_lane[0].u_lane.product_sum_q[3][15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2180   clock uncertainty
                                 -0.0249    0.1931   clock reconvergence pessimism
                                  0.0051    0.1981   library hold time
                                            0.1981   data required time
                                            0.0150   slack (MET)

In shift mode the same path is the worst for hold, at +15.0 ps. The worst
setup path of the shift clock, apart from the reset's bounded wire, is the
scan enable, from the ``scan_en`` port to the ``SE`` pin of the field
streamer's ``entry_data_q[2][62]``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_field_out.entry_data_q[2][62]$_DFFE_PP_
    Path Type: max
                                  2.0000    2.3090 ^ input external delay
         1    1.0197    0.0122    0.0018    2.3108 ^ scan_en (in)
                        0.1243    0.0142    3.5361 ^ u_field_out.entry_data_q[2][62]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                                            3.5361   data arrival time
                        0.0144    0.0005    5.2623 ^ u_field_out.entry_data_q[2][62]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0210    5.2413   clock uncertainty
                                 -0.0489    5.1924   library setup time
                                            5.1924   data required time
                                            1.6563   slack (MET)

Figures
~~~~~~~

The release 1.3 column of the README's target table, moved here when the
table took release 1.5. The figures come from the release runs above, at
commit ``e0f0bb2``.

=====================================  =======================  ===============================  ===========================
target                                 specification's limit    release 1.3                      run
=====================================  =======================  ===============================  ===========================
setup, slow corner with 5% OCV         21 ps uncertainty        +7.1 ps (``hist_tvalid`` to      sign-off slack
                                                                ``ready_q``)
hold, fast corner                      8 ps uncertainty         +15.0 ps                         sign-off slack
scan shift                             200 MHz                  met; 855 and 856 flops           sign-off slack,
                                                                                                 ``make scan-shift``
scan enable tree                       5 ns, 2.0 ns budget      13,727 ``SE`` pins               ``make scan-enable-tree``
port budgets                           320 / 285 / 355 ps       met; worst +7.1 ps at            sign-off slack
                                                                ``hist_tvalid``
clock insertion delay                  at most 380 ps           340.2 ps slow                    ``make check-clock``
clock skew, gated and ungated sinks    at most 60 ps            52.9 ps slow, 30.1 typical,      ``make check-clock``
                                                                21.3 fast
SLVT share                             at most 28% of cells     21.48% of 100,411                ``make check-vt``
outline                                1.5:1, 63% utilization   core 276.642 x 184.410 um        ``make check-floorplan``
routing layers                         signals M1 to M7,        no signal above M7               sign-off routing, frozen
                                       power M8 and M9
static IR drop                         at most 2% per rail      VDD 1.06%, VSS 1.11%             sign-off ir
DRC and LVS                            clean                    0 router violations, DRC and     sign-off routing, drc, lvs
                                                                LVS pass
power at the workload                  at most 115 mW           101.76 mW                        sign-off power
frame time                             282,000 cycles           70,047 cycles                    bench workload
equivalence                            final netlist equal      pass                             sign-off equiv,
                                       to the synthesized one                                    ``make final-equiv``
cells                                  about 80,000 placed      81,517 and 100,411               synthesis, ``check-vt``
mutants caught                         26 of 30, 14 of 20       29 of 30, 19 of 20               sign-off mutants
=====================================  =======================  ===============================  ===========================

Release 1.4 candidate
---------------------

Release 1.4 adds the level ceiling as an ECO on the base of commit
``aed3525`` (runs records *Base with spare cells* and *Level ceiling ECO*).
``runs/signoff.csv`` was renewed with ``--record`` on the working build of
commit ``ba9bdea`` (``SIGNOFF OPEN``, 28 checks passed, equivalence open) and
committed as ``52a448f``, the release candidate. At that commit the
changed RTL stood in ``rtl/``, one configuration signed off the patched
layout, and make rebuilt the base from ``aed3525`` by ``git archive``.

The release run of the candidate was one ``make signoff`` in a fresh clone at commit
``52a448f``, with ``build`` linked to an empty folder, and, at the same time
in a second fresh clone at that commit, ``make final`` followed by ``signoff
run signoff/zone_optimizer.toml --release -j 4``. In both, ``make`` rebuilt
the base of ``aed3525`` by that commit's own flow, found its final DEF equal
to the signed-off one (SHA-256 ``4f64e518...``), added the patch, and built a
final DEF byte for byte that of the working build (SHA-256
``055b90a1...``). A third fresh clone ran ``.ci/run`` with an empty ``HOME``,
which ended ``ci: 8 passed, 0 failed``.

First clone, ``make signoff``::

    OPEN  equiv        5 of 6 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 3242 s
    PASS  mutants      2 of 2 items passed, 3326 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN zone_optimizer (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
    power: 104.04 mW at the workload, 55.29 mW of it in the macros
    PASS: check_views
    PASS: check_view_timing
    PASS: check_view_timing
    PASS: check_view_gds
    PASS: check_clock
    PASS: check_vt
    scan: PASS, 1541 bits checked on 16 chains
    scan_enable_tree: PASS
    PASS: check_slices
    PASS: check_floorplan
    four_state: PASS
    signoff: the sign-off command and every own check passed

The last line was wrong: ``make signoff`` took the command's exit status of 0
on ``SIGNOFF OPEN`` for a pass. The target now fails unless the verdict is
``SIGNOFF PASS``. Every own check did pass.

Second clone, the release bars::

    ERROR equiv        5 of 6 items passed, 918 s
    PASS  drc          3 of 3 items passed, 3226 s
    PASS  mutants      2 of 2 items passed, 3307 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL zone_optimizer (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The release bars take no pending row, so the open equivalence item fails
them. Its error is the working build's: one of 13,894 registers,
``g_lane[1].u_updater.filter_product_q[16]``, has its next state undecided
against the changed RTL's synthesized netlist. The candidate is therefore not
signed off. ``make final-equiv`` proved the same final netlist equal to that
netlist, and that netlist equal to the RTL, in the working build and in the
CI clone. ``frozen`` passed in both clones with 1,005 cells added, none
removed, resized or moved, and 1,970 nets rerouted, against the rebuilt base.

Worst paths
~~~~~~~~~~~

From the working build's sign-off reports, whose final DEF the release
clones rebuilt. The worst setup path at the slow corner in functional mode
runs from the ``field_tready`` port to the field streamer's
``out_data_q[16]`` (times in ns)::

    Startpoint: field_tready (input port clocked by clk)
    Endpoint: u_field_out.out_data_q[16]$_DFFE_PP_
    Path Type: max
                                  0.3550    0.6668 v input external delay
         1    2.4985    0.0162    0.0042    0.6710 v field_tready (in)
         5   10.6248    0.0153    0.0198    0.6907 v input10080/Y (BUFx12f_ASAP7_75t_SL)
        30   16.1475    0.0537    0.0544    0.7724 v remap68569/Y (OR2x4_ASAP7_75t_L)
                        0.0089    0.0000    0.8351 v u_field_out.out_data_q[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            0.8351   data arrival time
                        0.0152    0.0005    0.8892 ^ u_field_out.out_data_q[16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0210    0.8682   clock uncertainty
                                 -0.0181    0.8501   library setup time
                                            0.8501   data required time
                                            0.0151   slack (MET)

The worst hold path at the fast corner in functional mode runs from the same
port, at its minimum input delay of 0, to ``u_field_out.count_q[1]``::

                                  0.0000    0.1848 v input external delay
         1    2.4844    0.0082    0.0020    0.1869 v field_tready (in)
                        0.0046    0.0000    0.2400 v u_field_out.count_q[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                        0.0110    0.0007    0.2122 ^ u_field_out.count_q[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2202   clock uncertainty
                                  0.0050    0.2252   library hold time
                                            0.0148   slack (MET)

The worst shift-mode path at the slow corner runs from ``scan_en`` to the
``SE`` pin of a histogram capture clock gate::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_capture[6].u_clock_gate.u_cell
    Path Type: max
                                  2.0000    2.3118 ^ input external delay
                        0.1410    0.0163    3.4504 ^ g_capture[6].u_clock_gate.u_cell/SE (ICGx2_ASAP7_75t_L)
                                            3.4504   data arrival time
                                            5.1214   data required time
                                            1.6710   slack (MET)

Release 1.4
-----------

Release 1.4 is commit ``72db7fc``. There the repository builds the base of
``aed3525`` from its own sources, ``eco/`` holds the change, and two
configurations sign off the base and the patched layout (back-end notes, *The
ECO and its sign-off*). ``runs/signoff.csv`` was renewed with ``--record`` for
both configurations on the working build of ``0722e24`` (``SIGNOFF PASS``
for both: 29 checks for the ECO, 28 for the base, the record check not
compared). Its final layouts equal those of the release commit byte for byte.

Three fresh copies of ``72db7fc`` ran at the same time, each with ``build``
linked to an empty folder:

* Clone A ran one ``make signoff`` (about two hours).
* Clone B ran ``make base eco``, then ``signoff run
  signoff/zone_optimizer_eco.toml --release -j 4`` (55 min for the run).
* Export C, made by ``git archive`` and so without history, ran ``.ci/run``
  with an empty ``HOME``. It ended ``ci: 14 passed, 0 failed`` in 20.4
  minutes.

All three rebuilt the base, found its final DEF equal to the signed-off one
(SHA-256 ``4f64e5182ce5762b...``), applied ``eco/`` to the copy and built
the patched layout, whose final DEF was byte for byte that of the candidate
``52a448f`` and of the working build (SHA-256 ``055b90a1...``). Clones A and
B also wrote the same ECO netlist (SHA-256 ``e978a631...``). Clone B's
timing reports equal the working build's, byte for byte. The routed picture
that clone A drew is ``doc/layout.png``, unchanged.

Clone A, ``make signoff``. The base's run came first, then the ECO's, then
the views of the patched layout, whose power model takes its workload figure
from the ECO's report, the picture, and the own checks on both layouts::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 481 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    power: 104.04 mW at the workload, 55.29 mW of it in the macros
    PASS: check_views
    PASS: check_view_timing
    PASS: check_view_timing
    PASS: check_view_gds
    PASS: check_clock
    PASS: check_clock
    PASS: check_vt
    PASS: check_vt
    scan: PASS, 1541 bits checked on 16 chains
    scan_enable_tree: PASS
    PASS: check_slices
    PASS: check_floorplan
    four_state: PASS
    four_state: PASS
    signoff: SIGNOFF PASS for both configurations, and every own check passed

The scan shift line appears four times, for the slow and the fast corner of
each layout, and so do the scan enable tree, slice and floorplan checks, once
for each layout. No view was written or mended after the run.

The release bars, clone B::

    PASS  frozen       7 of 7 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  rtl          7 of 7 items passed, 1586 s
    PASS  drc          3 of 3 items passed, 3209 s
    PASS  mutants      2 of 2 items passed, 3272 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks the run as a release run, with nothing left unrun. The
equiv check decided every point against the ECO netlist. ``frozen`` counted
1,005 cells added, none removed, resized or moved, and 1,970 nets rerouted.

Figure by figure, both clones give the README's figures for release 1.4 and
its base:

=============================  ========================  ========================
figure                         release 1.4 (A and B)     base (A)
=============================  ========================  ========================
setup, slow corner             +15.06 ps                 +15.43 ps
hold, fast corner              +14.78 ps                 +14.91 ps
shift mode, slow corner        +383.7 ps (reset wire)    +383.7 ps
power at the workload          104.04 mW                 103.86 mW
IR drop, VDD and VSS           0.91% (6.34 mV), 0.98%    0.91% (6.34 mV), 0.98%
                               (6.88 mV)                 (6.88 mV)
cells                          82,149 synthesized,       81,517 synthesized,
                               107,379 placed            106,374 placed
cell area                      15,269 um2                15,165 um2
router violations              0                         0
mutants caught                 96.7%, control 95.0%      96.7%, control 95.0%
clock insertion, skew (slow)   333.6 ps, 41.9 ps         332.2 ps, 40.8 ps
SLVT share                     12.08%                    11.46%
=============================  ========================  ========================

One figure moved between runs. The rtl check's note on the base read "not a
full proof: 247 of 43368 compare points rest on 20000 random cycles" in
clone A, against 709 of 43,368 in the record run at ``0722e24``, which ran
beside the ECO's run. The ECO's read 249 of 43,419 in every run. The points
are bits of the lanes' product registers in each case. The two mutant
survivors of release 1.1 survive again, and no mutant was drawn in the
ceiling's logic.

Worst paths
~~~~~~~~~~~

From clone B's sign-off reports. The worst setup path at the slow corner in
functional mode runs from the ``field_tready`` port to the field streamer's
``out_data_q[16]`` (times in ns), as in the candidate::

    Startpoint: field_tready (input port clocked by clk)
    Endpoint: u_field_out.out_data_q[16]$_DFFE_PP_
    Path Type: max
                                  0.3550    0.6668 v input external delay
         1    2.4985    0.0162    0.0042    0.6710 v field_tready (in)
         5   10.6248    0.0153    0.0198    0.6907 v input10080/Y (BUFx12f_ASAP7_75t_SL)
        30   16.1475    0.0537    0.0544    0.7724 v remap68569/Y (OR2x4_ASAP7_75t_L)
                        0.0089    0.0000    0.8351 v u_field_out.out_data_q[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                            0.8351   data arrival time
                        0.0152    0.0005    0.8892 ^ u_field_out.out_data_q[16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0210    0.8682   clock uncertainty
                                 -0.0181    0.8501   library setup time
                                            0.8501   data required time
                                            0.0151   slack (MET)

The worst hold path at the fast corner in functional mode runs from the same
port, at its minimum input delay of 0, to ``u_field_out.count_q[1]``::

    Startpoint: field_tready (input port clocked by clk)
    Endpoint: u_field_out.count_q[1]$_SDFF_PP0_
    Path Type: min
                                  0.0000    0.1848 v input external delay
         1    2.4844    0.0082    0.0020    0.1869 v field_tready (in)
                        0.0046    0.0000    0.2400 v u_field_out.count_q[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                        0.0110    0.0007    0.2122 ^ u_field_out.count_q[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2202   clock uncertainty
                                  0.0050    0.2252   library hold time
                                            0.0148   slack (MET)

In shift mode the worst setup path at the slow corner is the reset's wire
bound by ``set_max_delay`` (+383.7 ps to ``u_reset_sync.u_first``). The worst
clocked one runs from ``scan_en`` to the ``SE`` pin of a histogram capture
clock gate::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_capture[6].u_clock_gate.u_cell
    Path Type: max
                                  2.0000    2.3118 ^ input external delay
                        0.1410    0.0163    3.4504 ^ g_capture[6].u_clock_gate.u_cell/SE (ICGx2_ASAP7_75t_L)
                                            3.4504   data arrival time
                                            5.1214   data required time
                                            1.6710   slack (MET)

Shift-mode hold is the functional path above, at +14.8 ps.

Release 1.5
-----------

Release 1.5 adds the compact derivative (runs record ``compact.rst``). The
derivative's run record was made with ``--record`` on the working build of
commit ``4275d0b`` (``SIGNOFF PASS``, 28 checks, the record check not
compared), and the base's and the ECO's records were renewed at commit
``29a59d2`` from a fresh build whose base and patched layouts had the
signed-off DEFs, with their rows unchanged. They were committed in the release
commit ``0b27c2c``.

The release run of 1.5 was one ``make -j 2 signoff`` in a fresh clone at
``0b27c2c`` with ``build`` linked to an empty folder, a second fresh clone at
that commit with ``make compact`` and then ``signoff run
signoff/zone_optimizer_compact.toml --release -j 4``, and ``.ci/run`` on an
export of that commit without history, with an empty ``HOME``. The two
clones, the export and the working build built the same final DEFs, byte for
byte: the base ``4f64e518...``, the patched layout ``055b90a1...`` and the
derivative ``32ad5de0...``.

First clone, ``make signoff``. The base's and then the ECO's sign-off ran
beside the derivative's, then the views and pictures of the patched layout and
the derivative, then the own checks on each layout::

    signoff: zone_optimizer
    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: zone_optimizer_eco
    SIGNOFF PASS zone_optimizer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: zone_optimizer_compact
    SIGNOFF PASS zone_optimizer_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS: check_views
    PASS: check_view_gds
    PASS: check_clock
    PASS: check_vt
    scan: PASS, 1545 bits checked on 16 chains
    scan_enable_tree: PASS
    PASS: check_slices
    PASS: check_floorplan
    four_state: PASS
    signoff: base SIGNOFF PASS, and every own check passed
    signoff: eco SIGNOFF PASS, and every own check passed
    signoff: compact SIGNOFF PASS, and every own check passed

Second clone, the derivative's release bars::

    PASS  rtl          7 of 7 items passed, 1323 s
    PASS  drc          3 of 3 items passed, 3158 s
    PASS  mutants      2 of 2 items passed, 3238 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zone_optimizer_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpt of the first clone keeps one line of each kind, of the derivative
where the checks repeat for each layout; each check passed on all three
layouts, and scan shift passed at both corners on each. The log holds no
warning of an overridden make recipe. The pictures equal ``doc/layout.png`` and
``doc/layout_compact.png`` byte for byte.

The second clone's report marks the run as a release run with nothing left
unrun, and gives the README's figures: +7.8 ps of setup, +14.1 ps of hold,
105.55 mW at the workload, a drop of 1.41% (9.89 mV) on VDD and 1.66%
(11.60 mV) on VSS, a die of 48,057.17 um2 against the goal of 48,058 um2, and
29 of 30 and 19 of 20 mutants caught. Its functional timing reports equal the
first clone's byte for byte. The rtl check's note reads "not a full proof: 247
of 43382 compare points rest on 20000 random cycles", all in the lanes'
product registers.

The export without history passed CI, 14 steps in 47 minutes, with the three
layouts built and their final DEFs checked as above::

    ci: 14 passed, 0 failed

Worst paths
~~~~~~~~~~~

From the first clone's sign-off reports of the derivative (times in ns). The
worst setup path at the slow corner in functional mode runs through lane 1's
updater, from ``valid_q[2]`` through the filter product's adder tree::

    Startpoint: g_lane[1].u_updater.valid_q[2]$_SDFF_PP0_
    Endpoint: g_lane[1].u_updater.filter_product_q[21]$_DFF_P_
    Path Type: max
                        0.0344    0.0042    0.3169 ^ g_lane[1].u_updater.valid_q[2]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
        12    7.6557    0.0355    0.0712    0.3881 v g_lane[1].u_updater.valid_q[2]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
         1    1.7100    0.0674    0.0410    0.6528 ^ g_lane[1].u_updater._2818_/CON (FAx1_ASAP7_75t_L)
         1    0.5695    0.0231    0.0213    0.8630 ^ g_lane[1].u_updater._2877_/Y (XNOR2x1_ASAP7_75t_SL)
                                            0.8631   data arrival time
                        0.0173    0.0006    0.8883 ^ g_lane[1].u_updater.filter_product_q[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0210    0.8673   clock uncertainty
                                  0.0291    0.8964   clock reconvergence pessimism
                                 -0.0255    0.8709   library setup time
                                            0.0078   slack (MET)

The worst hold path at the fast corner is the scan input of the next flop on
a chain, from the same register::

    Startpoint: g_lane[1].u_updater.valid_q[2]$_SDFF_PP0_
    Endpoint: g_lane[1].u_updater.new_level_q[4]$_DFF_P_
    Path Type: min
                        0.0219    0.0035    0.1892 ^ g_lane[1].u_updater.valid_q[2]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
        12    8.0448    0.0186    0.0330    0.2222 v g_lane[1].u_updater.valid_q[2]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
                        0.0186    0.0003    0.2225 v g_lane[1].u_updater.new_level_q[4]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)
                        0.0141    0.0023    0.2131 ^ g_lane[1].u_updater.new_level_q[4]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                  0.0080    0.2211   clock uncertainty
                                 -0.0189    0.2022   clock reconvergence pessimism
                                  0.0057    0.2079   library hold time
                                            0.0146   slack (MET)

The worst shift-mode path at the slow corner is ``scan_en``, 2.0 ns after the
reference register's clock, through 22 buffers and inverters of its tree to
the clock gate of lane 2::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_lane[2].u_clock_gate.u_cell
    Path Type: max
                                  2.0000    2.3074 ^ input external delay
         1    1.1385    0.0125    0.0021    2.3095 ^ scan_en (in)
         5   24.9839    0.1138    0.0832    4.2566 ^ load_slew253681/Y (BUFx3_ASAP7_75t_L)
                        0.1165    0.0104    4.2670 ^ g_lane[2].u_clock_gate.u_cell/SE (ICGx2_ASAP7_75t_L)
                                            4.2670   data arrival time
                        0.0084    0.0001    5.1651 ^ g_lane[2].u_clock_gate.u_cell/CLK (ICGx2_ASAP7_75t_L)
                                 -0.0210    5.1441   clock uncertainty
                                 -0.0561    5.0879   library setup time
                                            0.8210   slack (MET)

Setup and hold uncertainty at the SRAM clock pins
-------------------------------------------------

Commit ``80d8e6a`` gives the SRAM clock pins of the functional SDC the
clock's 21 ps of setup uncertainty beside their 26 ps of hold uncertainty,
where they had a hold value alone. On the base's final layout, with the
previous and with the new SDC, the worst setup path into an SRAM
(``u_state_ram0``) showed the same uncertainty and slack at the slow corner::

    -21.00  893.67   clock uncertainty
             38.93   slack (MET)

and the worst hold path into an SRAM ``26.00`` of uncertainty.

The working checkout at ``80d8e6a`` built the base, the patched layout and the
derivative from an empty ``build`` with ``make base``, ``make eco`` and ``make
compact``. The three final DEFs equal the signed-off ones, byte for byte:
the base ``4f64e518...`` (its DEF check passed), the patched layout
``055b90a1...`` and the derivative ``32ad5de0...``. One ``make signoff`` on
that build then ended::

    SIGNOFF PASS zone_optimizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zone_optimizer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS zone_optimizer_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: base SIGNOFF PASS, and every own check passed
    signoff: eco SIGNOFF PASS, and every own check passed
    signoff: compact SIGNOFF PASS, and every own check passed

The sdc check passed 20 of 20 items and the record check 17 of 17 in each
configuration. The figures equal those of the release runs of 1.4 and 1.5:
setup +15.4 ps and hold +14.9 ps on the base, setup +15.1 ps and hold
+14.8 ps on the patched layout, setup +7.8 ps and hold +14.1 ps on the
derivative. The hand-off views of the patched layout and of the derivative
were written again by that run and carry the new SDC text. An export of
``80d8e6a`` without history passed CI with an empty ``HOME``
(``ci: 14 passed, 0 failed``, in about 35 minutes beside the sign-off runs),
with the same three final DEFs. This run was on the working build and not in
a fresh clone.
