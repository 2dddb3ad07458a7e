Back end
========

The back end takes the placed database to a routed, filled and extracted
layout, writes the GDS and the hand-off views, and runs the project's own
post-layout checks. Each stage is a make target that reads the database of the
stage before it and reruns only when the content of its inputs changes.

Release 1.4 is a change made as an ECO on a signed-off base. The stages below
build the base, which is release 1.3's function with the spare cells, from the
checkout's own RTL, constraints and scripts. ``make base`` runs them to the
final layout and GDS and stops unless the final DEF equals the signed-off one
byte for byte (SHA-256 ``4f64e518...``, in ``flow/base.mk``). The level
ceiling lives in ``eco/`` and is built by ``make eco`` (see *The ECO and its
sign-off*).

=========================  ===============================================  ==================================
command                    what it does                                     writes
=========================  ===============================================  ==================================
``make cts``               clock trunk, gate copies, trees, balance,        ``cts.odb``
                           repair at the slow and fast corners
``make groute``            global route, repair on its wires, antenna       ``groute.odb``
                           jumpers
``make route``             detailed route, fill, extraction                 ``route.odb``, ``.def``, ``.spef``
``make eco``               repair of what the routed layout still misses    ``eco.odb``, ``.def``, ``.spef``
``make final``             final database, netlist, parasitics, timing      ``final.odb``, ``.def``, ``.v``,
                           report of both modes at three corners, GDS       ``.spef``, ``.gds``
``make base``              the final layout and GDS, checked against the    ``base.checked``
                           signed-off base's DEF
``make views``             hand-off views                                   ``views/``
``make picture-routed``    picture of the final layout                      ``../zone_optimizer_routed.png``
``make check-clock``       insertion delay and skew at every corner
``make check-vt``          SLVT share of the final netlist
``make scan-shift``        shift through all 16 chains at 200 MHz           ``scan/``
``make scan-enable-tree``  levels, ``SE`` pins, arrivals and slack of the   ``scan_enable_tree.log``
                           scan enable tree in shift mode
``make signoff``           the base and the ECO, both sign-off
                           configurations, views and own checks
=========================  ===============================================  ==================================

The files are written to ``build/zone_optimizer``, and the ECO's to
``build/zone_optimizer_eco``.

Timing
------

Every session reads the slow corner through the flow's set-up and adds the
fast corner, and the typical one where it reports, as scenes of their own
(``flow/corners.tcl``). The SRAM macros have a typical view only, so every
scene uses it, and the SDC derates their delays by 10% where the cells get
5%. The repair stages time the functional mode, in which the case analysis
holds ``scan_en`` at 0. The ECO stage lifts it to count and repair the scan
enable tree's slew and hold (see Scan enable). Every other shift path is
checked for hold on the same paths as in the functional mode, with the same
port delays of zero and without the extra uncertainty at the SRAM clock pins,
at a period of 5 ns, so it adds nothing to repair. The final stage times both
modes, as sign-off does.

The timer settings that the tool needs to time as sign-off does are kept in
``tools/timing.tcl``, which ``flow/corners.tcl`` sources. They time the inputs
of a gate that carry one signal one by one.

Port budgets
~~~~~~~~~~~~

The port budgets count from the clock arrival at one register, which the
sign-off helper that the SDC sources picks when the SDC is read, as the
register nearest the mean arrival. You must therefore read the SDC after the
wires are estimated or extracted. Read before, the helper picks a register on
timing without wires, which on the layout of the third sign-off run was
clocked 20 ps early and made the final report 15 ps optimistic. Note that a
session with several corners picks one register for all of them, while
sign-off picks one at each corner. That costs up to 0.4 ps of setup at the
slow corner. The output ports read 7 to 39 ps less slack in the flow than in
sign-off, so check a flow miss at an output port with sign-off's slack group
before you repair it.

The input paths of the streams are the tightest port paths, because the
budget counts from the mean of the late arrivals while the capture clock of
the path is the early one. In release 1.3 the worst path at sign-off ran from
``hist_tvalid`` into the decoder's ``ready_q`` (+7.1 ps), whose capture clock
arrives at 262.4 ps against the mean of 304.0 ps. The register's own late
arrival is 303.4 ps, at the mean. The 42 ps are therefore the early derate and
the difference between the early and late clock paths, which every register
that captures from a port has, and not an early sink. A later leaf for
``ready_q`` would take the same time from ``hist_tready``, whose path from the
reset synchronizer already had only 13 ps to spare. The flow read that input
path 4 to 5 ps more optimistically than sign-off, so the repairs of the clock
tree, global routing and ECO stages time the inputs of the three streams
against budgets 5 ps tighter than the specification's
(``flow/port_margin.tcl``). The final stage and sign-off read the SDC as it
is.

Margins
~~~~~~~

The flow extracts the wires with the platform's rules and the kit's via
resistances, as sign-off does, but with the router's own extraction, which
reads about 7% more wire capacitance than sign-off and a clock trunk that is
3 to 4 ps faster. Compared endpoint by endpoint on the final layout, the flow
read at most 3.7 ps more setup slack than sign-off at the slow corner, and at
most 5.7 ps more hold slack at a register and 11.6 ps more at an SRAM data pin
at the fast corner. The repair targets cover that:

===========  ==========================  ==========================
stage        setup slack, slow corner    hold slack, fast corner
===========  ==========================  ==========================
clock tree   5 ps                        3 ps
route        10 ps                       12 ps
ECO          10 ps                       15 ps
===========  ==========================  ==========================

The ECO stage's 10 ps of setup leaves about 6 ps at sign-off, which a later
ECO can spend, and its 15 ps of hold covers the largest offset at the SRAM
pins with release 1.3's margin. Where hold repair leaves an SRAM data pin under
that target with over 100 ps of setup to spare, the stage puts a ``BUFx2`` in
front of the pin. On the base of release 1.4 repair left the histogram write
data of one macro at 12.2 ps, where the ingest's register drives three macros
through one inverter, and the pad took it above the target. The route stage repairs the global routes to the same figures, which
meets setup after extraction with room to spare. Its hold estimates are less
reliable, since 12.0 ps of hold on the global routes of one run became 3.9 ps
once extracted, so the ECO stage still repairs most of the hold. The clock
tree stage repairs on placement
estimates, which global routing moves by tens of picoseconds, so its margins
are small. The functional SDC adds its own 18 ps of hold uncertainty at the
SRAM clock pins (see Clock structure), which sign-off reads as well.

Speed grade of 625 ps
~~~~~~~~~~~~~~~~~~~~~

The release 1.2 layout, timed as it stands at 625.0 ps with sign-off's slack
check, misses setup by 69.6 ps at the slow corner, and 2,046 of 29,036
endpoints miss. Hold is unchanged at +14.6 ps. ``scripts/path_groups.tcl``
lists every failing endpoint with its worst path in the flow's timer, and
``scripts/path_groups.py`` groups them by start and end unit. The flow's timer
reads 2,352 endpoints below 0 ps on the same layout. In the table below the
registers named are those of each group's worst path. The worst path's delay
is split into the clock-to-output delay of its start, the cell delays after
it, the wire delays, and the clock term, which is the launch clock arrival
less the capture clock arrival and the common-path credit, plus the setup
time and the 21 ps uncertainty. For a path from a port the clock term holds
the input delay as well. Slack is the period less these four.

=========================================  =====================================  ====  =====  =====  =====  ==========  =====  =====  =====
start                                      end                                    < 0   < -50  worst  depth  clock to Q  cells  wires  clock
=========================================  =====================================  ====  =====  =====  =====  ==========  =====  =====  =====
gain_lane ``tree_sum_q``                   gain_lane ``row_sum_q``                1094  223    -70.6  18     72.3        561.7  3.6    58.1
``field_tready`` port                      field_streamer ``count_q``             39    1      -66.0  11     0.0         247.5  4.3    439.2
config_decoder ``active_q``                zone_updater ``filter_product_q``      333   40     -63.0  23     62.0        542.1  15.4   68.5
``hist_tvalid`` port                       config_decoder ``ready_q``             4     1      -62.5  9      0.0         274.2  4.6    408.7
zone_updater ``filter_offset_q``           zone_updater ``filter_offset_q``       124   3      -61.4  19     72.7        560.2  3.5    50.0
histogram_ingest ``write_data_q``          u_hist_ram3 macro                      3     1      -52.2  9      67.5        446.2  74.2   89.3
zone_window ``east_slots_q``               gain_lane ``product_sum_q``            464   0      -39.7  10     82.1        440.5  27.4   114.7
config_decoder ``active_q``                gain_lane ``remainder_q``              160   0      -39.3  14     68.3        464.4  30.2   101.5
``level_tready`` port                      level_streamer ``count_q``             17    0      -37.3  7      0.0         264.2  36.6   361.5
iteration_sequencer ``plan_phase``         iteration_sequencer ``state_address``  8     0      -35.4  13     77.1        501.2  22.2   60.0
reset_synchronizer ``reset_q``             ``level_tvalid`` port                  1     0      -32.4  6      64.2        202.0  33.4   357.8
reset_synchronizer ``reset_q``             ``hist_tready`` port                   1     0      -32.0  6      63.9        172.4  27.9   392.8
result_assembler ``slot_q``                u_field_ram3 macro                     1     0      -28.7  8      69.7        442.6  22.5   119.0
histogram_crossbar ``capture_bank_q``      histogram_crossbar ``staging_q``       65    0      -28.1  10     67.6        410.6  58.1   116.9
level_streamer ``out_data_q``              ``level_tdata`` port                   12    0      -24.9  4      57.5        205.0  34.9   352.5
zone_window ``shift_low_select``           zone_window ``west_slots_q``           7     0      -22.9  8      73.8        461.9  36.2   76.0
gain_lane ``error_sum_q``                  result_assembler ``slot_q``            4     0      -21.1  7      107.3       412.6  19.8   106.3
reset_synchronizer ``reset_q``             ``field_tvalid`` port                  1     0      -20.3  5      64.2        117.7  35.6   427.8
``hist_tlast`` port                        config_decoder ``apply_q``             1     0      -11.6  8      0.0         225.8  6.3    404.5
histogram_ingest ``active_q``              histogram_crossbar ``staging_q``       5     0      -10.8  11     57.1        428.4  47.9   102.5
result_assembler ``slot_q``                u_field_ram1 macro                     1     0      -8.3   13     67.7        460.7  17.1   87.9
iteration_sequencer ``distribute_offset``  result_assembler ``lane_history_q``    2     0      -8.3   9      113.3       433.7  30.7   55.6
iteration_sequencer ``write_init``         u_state_ram0 macro                     2     0      -5.2   10     80.5        416.5  65.4   67.8
level_streamer ``read_entry_q``            level_streamer ``out_data_q``          1     0      -3.3   7      109.5       425.3  36.3   57.2
histogram_ingest ``write_data_q``          u_hist_ram2 macro                      1     0      -1.4   8      58.2        405.7  67.4   95.1
config_decoder ``data_q``                  config_decoder ``shadow_q``            1     0      -0.1   12     87.2        467.0  8.9    61.9
=========================================  =====================================  ====  =====  =====  =====  ==========  =====  =====  =====

No failing group starts at an SRAM macro, so the macros' 218 ps clock to
output (240 ps with the 10% derate) is not among the causes. Five groups end
at a macro input (the histogram write data, the field result words and the
state initialization), eight go through a port, and none ends at a clock
gate's enable. The wire delays are small within the lanes and the updaters,
where their load shows in the cell delays, and reach 58 to 74 ps only on the
paths that cross a channel to a macro or to the crossbar.

Within the gain lanes and the updaters, the groups by pipeline stage are:

============  =========================  ==========================================  ===  =====  =====  =====  ==========  =====  =====  =====
unit          stage                      worst path                                  < 0  < -50  worst  depth  clock to Q  cells  wires  clock
============  =========================  ==========================================  ===  =====  =====  =====  ==========  =====  =====  =====
gain lane     adder tree and accumulate  ``tree_sum_q`` to ``row_sum_q``             185  8      -70.6  18     72.3        561.7  3.6    58.1
gain lane     clip energy                ``code_pair_q`` to ``excess_q``             577  212    -68.6  19     78.9        561.3  2.8    50.5
zone updater  updater filter             ``filter_offset_q`` to ``filter_offset_q``  65   2      -61.4  19     72.7        560.2  3.5    50.0
gain lane     divider                    ``remainder_q`` to ``remainder_q``          120  3      -57.3  16     86.2        538.8  2.8    54.4
zone updater  updater step               ``step_high_q`` to ``step_product_q``       36   1      -52.2  17     72.0        542.7  2.9    59.6
gain lane     error sum                  ``halo_sum_q`` to ``halo_term_q``           212  0      -44.5  20     71.1        544.3  2.7    51.4
zone updater  step_q                     ``step_delta_q`` to ``step_q``              23   0      -14.7  14     98.1        489.7  3.7    48.1
============  =========================  ==========================================  ===  =====  =====  =====  ==========  =====  =====  =====

The stages were built for 709.2 ps. Each holds 16 to 20 cells with 540 to 560
ps of cell delay, and the synthesized adder in ``tree_sum_q`` to
``row_sum_q`` is close to a ripple carry. Each group closes as follows.

========================================  ==========================================================
group                                     how it closes
========================================  ==========================================================
gain lane and updater stages              synthesis at 625 ps, at high effort, with SLVT within the
                                          28% share
configuration to the zone updater         RTL: the updater copies ``mu`` and ``step_shift`` and picks
                                          each filter coefficient a cycle ahead
configuration to the gain lanes           synthesis at 625 ps
zone window to the gain lanes             clock tree: the taps balanced on their mean arrival
ports                                     synthesis at 625 ps, port paths unchanged in the RTL
SRAM inputs, crossbar, sequencer          synthesis at 625 ps and placement as in release 1.2
========================================  ==========================================================

Synthesis at 625 ps with the RTL and flow of release 1.2 left 76 endpoints
below 0 ps after routing (the flow's timer, slow corner), in six groups. The
configuration to the zone updater was the worst at -11.7 ps, with a clock
term of 102 ps against 55 to 60 in the lanes: the active registers are on
the configuration decoder's gated clock at 318 ps, and lane 5's updater is
clocked at 248 ps (early derate) from the tap whose registers arrive 20 to 30
ps before the others'. The clip energy and adder tree stages came next at
-5 ps. The run record of the speed grade has the runs that decided each change.

Clock structure
---------------

The clock enters at the southwest corner and must reach every register and
every SRAM clock pin within 380 ps at the slow corner. Every macro's clock pin
faces the middle channel, so the tree is built around a trunk along that
channel, at the height midway between the lowest and the highest clock pin.

#. A root buffer stands at the clock pin.
#. A riser runs up the west lane channel to the middle channel.
#. The spine runs east along the middle channel to the channel nearest the
   middle of the core, where two branch buffers drive the west and the east
   channels. Over the columns the middle channel has no rows, so the trunk
   wires cross them there with no macro under them.
#. Every channel between the columns has a tap buffer at its centre, at the
   same height.

Every trunk buffer is a ``BUFx24`` in SLVT. The script finds the columns,
channels and pin height from the placed macros, so it needs no coordinates.
The trunk nets have a non-default rule of double spacing, and every clock net
above the leaves is routed on M5 to M7. Clock wires are estimated with the
resistance of M5, less than half of the platform's default for clock wires.

Each register joins the tap of the channel it stands in. The placement spreads
the registers of a clock gate's domain (a lane, the window, the ingest, each
streamer) over several channels, so every channel gets its own copy of each
gate that has registers in it, placed among them. A copy has the same enable and
test enable as its original. The tree builder then builds the gated trees under the copies,
and afterwards the trees under the taps, which balance the gated branches
against the free registers. It is held to 25 ps of skew, since without a bound
it spends skew on slack.

Each SRAM macro is clocked through the clock gate in its wrapper, which
drives the macro's clock pin alone. The global placement stage sizes each of
these gates up to ``ICGx5``, since the pin loads 25 fF, as much as a whole
leaf, and fixes it 3.5 um out from the macro's pin edge in the row of the
clock pin, before any other cell is spread. Its
enable logic is then placed beside it. The gates are taken off the clock
before the trees are built, since the tree builder would give them a macro
tree of their own, clocked far ahead of the registers. Each gate's clock input
is then hung on the register tree above the leaf buffer of the nearest
free-running register. Once the tree is timed, the stage tries the leaf's
parent net and the one or two above it and keeps the one that clocks the macro
nearest that register at the slow corner. With every gate two levels up, one
macro stood 40 ps after the registers' mean and the skew was 62.6 ps. The
stage stops if a gate would hang on a trunk net.

The tree builder balances each tap's tree but not the taps against each other.
The script therefore measures the mean arrival of the working registers
behind every tap at the slow corner, takes the latest mean as the target, and
puts a delay buffer in front of each tap that is more than 6 ps early. Each
round measures what every size from ``BUFx2`` to ``BUFx6f`` adds in front of a
tap buffer (from about 23 ps down to 12 ps) and gives each early tap the size
that fits its gap best. The target stays the first latest mean. In release 1.3
one size served every gap and the target was the latest register, and the
delayed taps ended 4 to 8 ps past it. The taps that share a branch with them
came out earlier, because a delay buffer loads the branch less than the tap
buffer it stands in front of, so tap 4 ended 12 ps ahead of the latest tap
(306.0 against 318.1 ps) and its histogram capture registers set the skew. A
target raised to each round's latest mean chased the 12 ps step up by 40 ps,
so the first target stays. The trunk and the delay buffers are kept out of
timing repair. The idle spare flops are sinks of the trees, but neither the
tap means nor the choice of each macro gate's reference register count them.

After the tree, the SDC is read again with ``::clock_tree_built`` set, and
once more when the taps are balanced and the wires estimated, so that the port
budgets count from the mean arrival of the built tree (see Timing). Repair then
runs with both corners loaded. The functional SDC gives the SRAM clock pins
26 ps of hold uncertainty, 18 ps more than the clock's own, because the macros
ask for 50 ps of hold and their inputs gain wire delay between placement and
extraction. It gives the same pins the clock's 21 ps for setup as well, so
that no check at a macro is left to the timer's default. The flow and sign-off
read the same SDC, so the margin holds in both.

Scan enable
-----------

``scan_en`` enters on the south edge and drives the ``SE`` pin of every scan
flop and every clock gate: 13,691 ``SDFH`` flops and 36 ``ICG`` cells. The
placement stage buffers the port with the case analysis lifted, because
``buffer_ports`` passes over an input that the functional SDC holds constant.
The repair stages then build the tree below that buffer for slew, capacitance
and fanout. The functional mode holds ``scan_en`` at 0, so only the shift mode
times the tree, at the 5.0 ns shift clock with the port's 2.0 ns input delay
and a minimum delay of 0. The ECO stage counts and repairs hold with
``scan_en`` free. The functional SDC gives ``scan_en`` the same minimum input
delay of 0, so these are the shift mode's hold checks.

``make scan-enable-tree`` walks the tree from the port through buffers and
inverters on the final layout, prints every level and times the ``SE`` pins in
shift mode at the slow and fast corners. It fails when an ``SDFH`` or ``ICG``
cell's ``SE`` pin is not on the tree or sits behind an odd number of
inverters, when the tree reaches any other pin, when the port drives more than
its one buffer, when an ``SE`` pin has no arrival, or when the setup or hold
slack is negative.

The figures below come from ``make scan-enable-tree`` on the release 1.3
layout (the working build of commit ``fd83734``, whose final DEF the release
runs rebuild). The tree has 422 buffers and inverters on 20 levels below the
port. Levels are counted from the port's net (level 0):

========  =====  =========================================  ===========  ==========  =======
levels    cells  cell types                                 fan-out      flop SE     gate SE
                                                            (mean)       pins        pins
========  =====  =========================================  ===========  ==========  =======
0         1      the port                                   1            0           0
1 to 3    9      port buffer BUFx3 (SLVT), 4 BUFx12f,       1 to 59      104         0
                 2 BUFx4, 1 BUFx2, 1 inverter               (14.1)
4 to 10   105    84 BUFx12f, 6 BUFx2, 15 inverters          1 to 64      3,086       4
                                                            (30.5)
11 to 15  214    182 BUFx12f, 19 smaller buffers,           1 to 66      7,035       10
                 13 inverters                               (34.0)
16 to 20  94     84 BUFx12f, 10 smaller buffers             3 to 65      3,466       22
                                                            (37.7)
all       422    350 BUFx12f, 43 smaller buffers,                        13,691      36
                 29 inverters, none that inverts an SE pin
========  =====  =========================================  ===========  ==========  =======

The tree is a deep one that the repairs grew for slew and fanout, not a
balanced one, and it has time to spare at 5 ns.

=========================================  ============  ============
figure, shift mode                         slow corner   fast corner
=========================================  ============  ============
latest arrival at an ``SE`` pin, from      1,256.6 ps    708.7 ps
the port
earliest arrival at an ``SE`` pin, from    111.8 ps      63.2 ps
the port
worst setup slack at an ``SE`` pin         1,628.6 ps    2,177.8 ps
worst hold slack at an ``SE`` pin          49.4 ps       25.3 ps
=========================================  ============  ============

The latest arrival is at the field streamer's ``entry_data_q`` at the slow
corner. The worst hold slack of the shift mode as a whole is on ``SI`` and
functional pins, not on the tree.

On the release 1.2 layout, timed with the new shift constraints, the port
drove an ``SE`` pin (``u_window.east_slots_q[8][5]``) beside the first tree
buffer, with no port buffer. Sign-off's electrical check failed the port, and
that pin missed hold by 43.7 ps at the slow corner, 32.9 ps at the typical
corner and 26.6 ps at the fast corner. The port buffer and the ECO's hold
repair with ``scan_en`` free are the fixes.

Macro supply
------------

Each 256x128 macro draws its Liberty power plus the specification's 3.0 mW, and
each 256x64 macro plus 2.0 mW, at 0.7 V: 6.9 mW (9.9 mA) and 5.9 mW (8.5 mA) a
macro at the workload of the release 1.0 run. The static drop is limited to 2%
of the supply on each rail, 14 mV, which the macros share with the standard
cells. The macro connection is given 2 mV of it (see the floorplan document,
Power grid, Budget).

A macro joins the grid through M8 stripes over some of its M4 supply rows, 8
rows a net on a 256x128 macro and 6 on a 256x64 one (see the floorplan
document, Power grid). With the kit's via resistances, one row of a net costs:

=======================================  ===========  =============
part                                     cuts         resistance
=======================================  ===========  =============
V4 and V5, 11.8 ohm a cut                64 each      0.369 ohm
V6 and V7, 8.2 ohm a cut                 64 each      0.256 ohm
V8 to one M9 strap, 6.3 ohm a cut        28           0.225 ohm
row total                                             0.85 ohm
=======================================  ===========  =============

The M9 straps of each net stand 10 um apart and a macro is 16.72 um wide, so a
strap of each net crosses the 7.2 um via array of a macro or lies close to its
end. For the VDD rows of ``u_state_ram2`` and ``u_state_ram3`` the nearest VDD
strap lies 0.52 um beyond the array end, and that length of the 0.288 um stripe
adds 0.72 ohm a row. The drop at the macro's own current is then:

============================  ========  ==========  ============  ========
macro                         current   rows a net  resistance    drop
============================  ========  ==========  ============  ========
256x128, strap on the array   9.9 mA    8           0.11 ohm      1.1 mV
256x128, strap 0.52 um off    9.9 mA    8           0.20 ohm      1.9 mV
256x64                        8.5 mA    6           0.14 ohm      1.2 mV
============================  ========  ==========  ============  ========

Each stays within the 2 mV share, the state macros S2 and S3 with the least to
spare. A stack on every M4 row under every strap, as an earlier grid had, took
half of the M6 tracks over the macros.

Routing
-------

Signals are routed on M2 to M7 and reach M1 only at the cell pins. M8 and M9
carry the power grid alone.

=======  ==========  ========================================================
layer    adjustment  reason
=======  ==========  ========================================================
M2       0.30        cell pin access crowds it. At 0.45 global routing left a
                     track over at the upper west corner of S2
M3       0.20        pin access and the vertical hot spot in the window
                     channel. At 0.25 it left a track over at S2
M4       0.20        the usual margin
M5, M7   0.05        no pin access. The read data of the upper state macros
                     runs down the window channel on them
M6       0           the only horizontal layer over the macro columns. The
                     traffic between the window channel and the east half
                     crosses the S2 and S3 column on it, which needs every
                     track
=======  ==========  ========================================================

The global-route stage (``make groute``) stops with an error when global
routing leaves any overflow over the adjusted capacity, since the router
writes its congestion report (``groute_congestion.rpt``) only then. It reads
the SDC again on the estimated wires and repairs them to the ECO stage's
targets. After that repair, it stops also when setup misses by more than 5% of
the period at the slow corner or hold by more than 10 ps at the fast corner,
because a detailed route so far from closure is wasted. The kit has no antenna
rules and no diode cell, so antennas are counted and repaired by layer jumps
only. The stage writes ``groute.odb`` with its guides, and a failed one writes
``groute_failed.odb``. The route stage routes that database in detail, and
it must end with no violation in ``route_drc.rpt``. The rows are then filled with decap
and filler cells of each cell's own threshold flavour, and the database and the
DEF are written before extraction.

The ECO stage reads the routed database with its extracted wires, then the
SDC. When setup and hold meet their targets (see Timing) and slew,
capacitance and fanout pass, it passes the routed layout on unchanged.
Otherwise it runs up to three rounds of repair, each with margins on slack,
slew and load, with the unchanged cells locked during legalization and every
net on a changed cell rerouted.

Metal-only changes
------------------

A functional change to a layout whose base layers are made is wired from the
spare cells of the base (see the floorplan's *Spare cells*), with no cell
added, removed, moved or resized and the fill left as it is. The change is
made in this order:

#. The RTL is changed, with the logic placed in a stage that has slack for
   spare cells, and synthesized as usual. That netlist is the reference of
   sign-off's equivalence check.
#. The patch is taken from the cones that change: the new registers with the
   logic that feeds them, and the logic that the change puts into existing
   paths. It is written as a small module whose ports are existing nets of the
   base netlist (register outputs, clock gate enables, reset) and the cut
   points where the new logic takes over the loads of a base net. Every
   register in the layout is a scan flop with only ``QN``, so the polarity of
   each tapped net is read from the base netlist.
#. A new register that the RTL puts behind a clock gate becomes a spare flop
   on the free clock with a select in front of ``D``, since the spare flops
   hang on the free tree. The equivalence check proves the gate as an enable.
#. The patch is synthesized onto the spare types alone.
#. The patch stage reads the base's final database, which the base commit's
   own flow rebuilds and whose DEF hash the build checks. It gives each patch
   cell the nearest free spare of its type to the pins it connects, takes the
   spare's inputs off its tie net and connects it. Then it routes only what
   changed: incremental global routing, the wires of every touched net
   removed, and detailed routing to no violation. It runs no repair, swap or
   fill.
#. The stage times the patch at the slow and fast corners on extracted wires
   and reports the changed layers and rerouted nets. If the patch misses, the
   remedies in order are other spares, spare buffers on long nets, and
   another place for the logic in the RTL.
#. The stage fails if a cell was added, removed, moved or resized, or fill
   changed, against the base. Sign-off's ``frozen`` check holds the base
   layers, the ports and pins and the outline, with the supply strap layers
   (M8 and M9 with their vias) unchanged, and the whole sign-off runs on the
   changed layout.

The spare flops are already on the chains and the timed scan enable tree, so
a change keeps the chain lengths and needs no new scan wiring.

Patch stage
~~~~~~~~~~~

The patch stage takes its start from ``PATCH_START`` (the rebuilt base,
``build/zone_optimizer/final.odb``, once ``make base`` has checked it, by
default). ``PATCH_KEEP`` chooses what it keeps of the start: ``placement``
(the default, the release) adds new cells and writes into
``build/zone_optimizer_eco``, and ``base_layers`` maps the patch onto the
spare cells with metal alone and writes into
``build/zone_optimizer_metal_only``. The level ceiling's patch is
``eco/level_max_patch.sv``. The metal-only patch is described first.

==========================  ================================================  ================================
command                     what it does                                      writes
==========================  ================================================  ================================
``make patch-taps``         finds the pin where each level bit enters the     ``patch/taps.tsv``,
                            S0 and S1 write multiplexers, its net and          ``level_invert.txt``,
                            polarity, and counts the free spares by type       ``spares.tsv``
``make patch-synth``        synthesis of the patch onto the spare types, in   ``patch/patch.v``
                            rounds, until every type fits the free spares
``make patch``              spare assignment, rewiring, routing, comparison   ``eco.odb``, ``.def``, ``.spef``,
                            with the start, timing before and after            ``patch_report.txt``
``make patch-final``        the base's final stage and GDS on ``eco.odb``     ``final.odb``, ``.def``, ``.v``,
                                                                              ``.gds``
``make equiv-patch``        proof of the patched netlist against the changed   ``build/equiv/patch``
                            RTL's netlist (``PATCH_GOLDEN``)
==========================  ================================================  ================================

A spare is free while every input but ``CLK``, ``SE`` and ``SI`` sits on its
module's tie nets. A spare flop keeps its clock, scan enable and place in the
chain, so a patch register's output is the spare's own ``QN`` net. Synthesis
gives the patch's flops as ``DFFHQNx1``, which has the spare flop's pins
apart from scan.

Synthesis reads only a Liberty subset of the spare types, whose areas carry
factors (``PATCH_AREA_FACTORS``). Each round raises the factor of the type
that the patch takes the largest share of, and the round with the smallest
such share stands, because that share sets how far from its logic the patch
must reach. ``PATCH_SELECT_FORMS`` can fix the form of the level selects bit
by bit, over AO22, the XOR pair and NOR2, which a plan with two AO22 in a
module needs. Its default of 0 leaves them to synthesis.

Each patch cell is first placed at the weighted mean of the base pins and
neighbouring cells that it joins. A net weighs more the longer the chain of
patch cells through it, so that a compare, a chain of about ten cells, stays
together. The cell then takes the nearest free spare of its type, and moves
to another free spare or swaps with a cell of its type while the weighted
half-perimeter wire length falls. The router cures antennas with metal
bridges only, since its repeaters would add cells. It may stop on a pin that
it cannot reach (DRT-1231). Those nets then lose their wires too and the
route runs again, and a route that ends with violations runs again on its own
result, up to three calls in all.

The stage writes the start's DEF before it edits and compares it with the
result. It fails if a cell was added, removed, moved or resized, if a fill or
tap cell changed, or if a supply net changed, and it prints those counts, the
nets whose wiring changed and the layers they changed on. Only then does it
copy the result to ``eco.odb``, ``eco.def`` and ``eco.spef``, which the
final stage reads. ``patch_report.txt`` lists the
patch's cells by type, the spares used and left by type and by channel, the
distance of each used spare from the mean of the pins it joins, the rerouted
nets and layers, and the worst setup paths into the state write data, through
the decoder and through the zone updaters before and after, with the slack of
the paths through the patch at both corners. ``registers.tsv`` lists the
spare flops that hold the patch's registers, which ``make equiv-patch`` names
after the changed RTL's registers (``PATCH_REGISTER_NAMES``).

Patch with new cells
--------------------

Where the spares near the logic cannot carry a patch in time, you can build it
from new cells instead and keep the placement of every base cell, which is
sign-off's ``[frozen]`` keep ``placement`` rather than ``base_layers``. The
same targets do it with ``PATCH_KEEP=placement``, the default, from the same
taps and patch RTL, into the ECO's folder, and ``make patch-final`` then runs the
final stage on the result.

Synthesis maps the patch onto LVT and SLVT cells of one to four times the
smallest drive (``PATCH_NEW_CELLS``) and builds for the timing of
``eco/level_max_patch_cells.sdc``, so each ten-bit compare comes out
as a tree of AO, OA and AOI cells about six deep. The registers stay on spare
flops, as in the metal-only patch, because a spare flop already has its clock
leaf, its place in a scan chain and the scan enable. A new flop would need all
three wired in.

Each select takes the place of the multiplexer pin that the taps find, at the
end of the buffers in front of the write multiplexer. The level keeps those
hold buffers on its own way to the select, and the compare's way skips them.
The select cannot go behind the multiplexer, whose other inputs write the
initial level and the history unlimited.

``eco/patch_cells_place.py`` settles each new cell at the weighted mean of
the pins of its nets, gives each register the nearest free spare flop and
settles the rest again. The patch reads every base register and spare flop
through a buffer of its own placed beside it. Read directly, the compare's
load added 40 to 50 ps to the clock-to-output of the x1 level registers, and a
base output path behind ``reset_q`` lost 30 ps.

To legalize, the stage lifts the fill within 4 um of the new cells, locks
every other cell, runs detailed placement and unlocks. Each lifted fill cell
that no new cell overlaps goes back under its own name and place, and the
gaps left beside the new cells get fill named ``PATCH_FILLER_*``. The base
fill cells that stood where new cells now stand are listed in
``patch/removed_fill.txt``. Give that list to sign-off as ``[frozen]``
``except``.

Routing is that of the metal-only patch. The stage then extracts the wires and
repairs the patch in up to three rounds, aiming at 12 ps of setup and hold
slack on the paths through it. In each round every base cell, and every net
that meets no new cell, is dont_touch, so repair can only resize and buffer
the patch. The fill around the patch is lifted first, because repair does not
resize a cell that fill boxes in. A pass after repair upsizes the new cells on
the paths still short, which repair leaves where one step alone gains too
little. The changed cells are then legalized and their nets routed again.

The comparison with the start fails if any base cell moved, was removed or
resized, apart from the listed fill. It prints the cells added, the fill
removed and added, the nets rerouted and the layers that changed, and
``patch_report.txt`` lists the new cells by type with the slack of the paths
through the patch at both corners. The result passes on as ``eco.odb``,
``.def`` and ``.spef``, which ``flow/final.tcl`` reads.

The ECO and its sign-off
------------------------

The frozen design's sources stay as they were signed off, and the change is a
set of files in ``eco/`` that make applies on top of them:

=============================  ======================================================
file                           contents
=============================  ======================================================
``rtl.patch``                  the ceiling register in the decoder and the package,
                               the minimum in the result assembler, the top's port
                               map
``model.patch``                the reference model, the case writer and the model
                               tests
``tests.patch``                the decoder's unit bench and vectors, and the notes
                               on cases and unit benches
``level_max_patch.sv``         the change at the level taps, as the patch stage and
                               the ECO netlist build it, with its two SDCs
``eco_netlist.py``             the ECO netlist
``design.py``                  the design description of the copy, for sign-off
``patch_*``, ``eco.mk``        the patch stage's scripts and its make rules
=============================  ======================================================

``make eco-source`` copies the checkout to ``build/eco/source``, applies the
three patches and runs the patched case writer there, which writes the cases
of release 1.4. ``eco/design.py`` then writes ``build/eco/design.json``, which
names the copy's RTL, bench, model and cases (the bench's ``+cases``
argument). ``make eco-model-tests``, ``eco-unit`` and ``eco-four-state`` run
the copy's own make.

``make eco-netlist`` writes ``build/zone_optimizer_eco/synth.v``, the ECO
netlist. It finds the level taps in the base's synthesized netlist
(``build/zone_optimizer/synth.v``) the way the patch stage finds them in the
layout, synthesizes ``level_max_patch.sv`` alone for those taps' polarity,
and puts its cells in: each tap's multiplexer pin moves to the patch's select,
and the patch's 20 registers take the changed RTL's names
(``u_config.shadow_q[580]`` to ``[589]`` and ``u_config.active_q[580]`` to
``[589]``). Every other line of the base's netlist stays as it was. ``make
equiv-eco`` proves the ECO netlist equal to the changed RTL (``tools/README.rst``,
Equivalence).

The ECO netlist, and not a fresh synthesis of the changed RTL, is the
reference of sign-off's equivalence check for the patched layout. The patched
layout's netlist is the base's netlist with the patch, so only a reference of
the same make-up leaves the check the same structure to match. Against a
fresh synthesis, in which lane 1's zone updater came out of 2,078 cells
against the base's 2,082, the check left ``filter_product_q[16]`` undecided at
its conflict limit (release candidate ``52a448f``). Against the ECO netlist it
decided every point (6 of 6 items in 68 s on that candidate's layout). The
netlist comes from the base's synthesis output and not from the layout, so the
check still compares what the patch stage wired into the layout with what the
patch means.

``make eco`` builds all of it: the copy, the ECO netlist, the patch stage
with new cells on the checked base, and the base's final stage on the result
(``make patch-final``), whose final DEF has SHA-256 ``055b90a1...``.

Two sign-off configurations cover the release:

===============================  ==================================  ==================================
item                             ``signoff/zone_optimizer.toml``     ``signoff/zone_optimizer_eco.toml``
===============================  ==================================  ==================================
design                           ``design.json``, base RTL           ``build/eco/design.json``, the
                                                                     copy's RTL, cases and bench
synthesized netlist              the base's synthesis                the ECO netlist
layout                           ``build/zone_optimizer``            ``build/zone_optimizer_eco``
frozen                           none                                the checked base: placement,
                                                                     ports, pins, pin order, outline,
                                                                     M8 and M9
own targets                      none                                0 cells moved, removed or resized,
                                                                     at most 1,005 added
===============================  ==================================  ==================================

Both include the same locked limits, and each keeps its own rows in
``runs/signoff.csv`` for the record check. ``make signoff`` runs both, one
after the other, then builds the hand-off views and the routed picture from
the patched layout and runs the own checks on both layouts.

Final layout and views
----------------------

The final stage writes ``final.odb``, ``final.def`` and the netlist
``final.v`` (without fill, decap and tap cells), then extracts the wires,
reads them at every corner, reads the SDC of both modes and reports setup and
hold of each mode at the slow, typical and fast corners in
``final_timing.rpt``. ``make flow-slack`` holds all six to zero slack. The GDS merge (``flow/gds_merge.py``, run with KLayout's
Python) reads the DEF with the platform's layer map, gives the LEF files by
their full paths, and replaces each cell's LEF view by the kit's layout. The
SRAM macros have no layout and stay as outlines. It fails when a cell has no
layout or the routing lost its vias.

Note that the platform's technology file names its LEF files relative to the
folder of the DEF. A DEF read from anywhere else then loses its vias with no
more than a warning, which is why the script checks for them.

The views are written from the final layout into ``views/``:

==============================  ==============================================
file                            contents
==============================  ==============================================
``zone_optimizer_slow.lib``     timing view at the slow corner
``zone_optimizer_typical.lib``  timing view at the typical corner
``zone_optimizer_fast.lib``     timing view at the fast corner
``zone_optimizer.lef``          abstract, with every used layer blocked
``zone_optimizer.v``            final netlist
``zone_optimizer.spef``         extracted parasitics
``func.sdc``, ``shift.sdc``     the constraints of both modes as timed
``zone_optimizer.gds``          the final GDS
``zone_optimizer_power.toml``   power model of the grid
``slices/``                     slice script and check for a rebuilt netlist
==============================  ==============================================

Each timing view comes from a session with that corner alone, because with
several corners loaded the faster views take the slow clock-to-output delays.
The SDC for the views has no ``set_driving_cell``, whose delay would otherwise
enter every arc.

Power
-----

Sign-off reads the block's power on the testbench's workload run (two frames,
12 and 1 iterations) at the signed-off period (625.0 ps in release 1.3, 709.2
ps before), with the final netlist's extracted wires. To
each macro's Liberty power it adds the specification's fixed 3.0 mW for a
256x128 macro and 2.0 mW for a 256x64 one, 44 mW for the 16 macros, which no
change to the design can save.

Release 1.1
~~~~~~~~~~~

Release 1.1 drew 152.82 mW (run record *Release*, its second release run).
Sign-off's figures by class:

=========================  ========  =========================  ========
class                      mW        class                      mW
=========================  ========  =========================  ========
macros                     107.33    internal                   91.23
clock network              12.49     switching                  15.22
sequential                 22.08     leakage                    2.37
combinational              10.93
=========================  ========  =========================  ========

The first column adds up to the total, and so does the second once the
macros' fixed 44 mW is added. ``scripts/power_units.py`` groups sign-off's
``power/instances.tsv`` by unit (the fixed macro power included):

==================================  =======  ========
unit                                cells    mW
==================================  =======  ========
SRAM macros                         16       107.33
gain lanes (6)                      44,193   14.91
clock tree buffers                  736      12.00
repair buffers, top-level logic     21,831   4.25
zone updaters (6)                   10,784   3.56
configuration decoder               5,173    2.75
zone window                         3,571    2.40
histogram capture registers         1,032    1.83
result assembler                    3,576    1.51
others                              8,500    2.28
==================================  =======  ========

Each macro's Liberty charges 1.345 pJ at both edges of its clock pin, whether
``ce`` is high or not, so a macro clocked in every cycle draws 3.79 mW at
1.41 GHz and the 16 draw 60.69 mW. In release 1.1 every macro was clocked in
every cycle, and the 16 drew 63.33 mW of Liberty power in all. The capture
and configuration registers were clocked in every cycle too, behind enable
multiplexers, although they load in few cycles.

Activity
~~~~~~~~

``make power-counts`` runs the workload with counters bound into the
testbench (``tests/power/README.rst``). It counts 92,351 cycles, 5 of them in
reset, which include the testbench's 12,084 idle cycles after the last beat.
The access counts match those that ``tests/power/schedule_counts.py`` derives
from the pass schedule at 6 lanes, and each macro gets one more edge in every
reset cycle.

==========================  ==============  ==============  ====================
macros                      accesses each   clock edges, %  clock-pin power each
==========================  ==============  ==============  ====================
``u_hist_ram0`` to ``3``    3,328 to 4,864  3.6 to 5.3      0.14 to 0.20 mW
``u_hist_ram4`` to ``7``    512 to 640      0.6 to 0.7      0.02 to 0.03 mW
S0 and S1                   46,724          50.6            1.92 mW
S2 and S3                   34,268          37.1            1.41 mW
F0 to F3                    1,728           1.9             0.07 mW
==========================  ==============  ==============  ====================

Buffer A holds the frame of 12 iterations and buffer B the frame of one. The
gated groups are enabled for these shares of the run: each lane and the
window 82.2%, the ingest 2.2%, the level streamer 1.1%, the field streamer
2.2%, the capture registers 0.3 to 5.0% by macro, and the configuration
registers 24 and 7 cycles.

Expected saving
~~~~~~~~~~~~~~~

==============================  ================================================
change                          saving expected from the counts
==============================  ================================================
macro clock gates               52.93 mW of the 60.69 mW that the clock pins
                                draw when clocked in every cycle
capture registers               1.77 mW of their 1.83 mW, if their power follows
                                their clock edges (2.43% of cycles)
configuration registers         most of the decoder's 2.75 mW. Release 1.1 does
                                not give the registers' share of it
leaf buffers of the free clock  some of their 5.42 mW. How many fall behind a
                                gate depends on the new tree
==============================  ================================================

The gates' own power comes on top. The expected total was therefore near
96 mW, against the goal of 115 mW.

Release 1.2
~~~~~~~~~~~

The layout of release 1.2 draws 94.54 mW at the workload (sign-off's power
check on the working build of commit ``78655ea``, run with ``--record``), 38%
less than release 1.1 and 20.46 mW under the goal of 115 mW.

=========================  ===========  ===========
class                      release 1.1  release 1.2
=========================  ===========  ===========
macros                     107.33       54.20
clock network              12.49        11.28
sequential                 22.08        18.14
combinational              10.93        10.92
internal                   91.23        34.40
switching                  15.22        13.77
leakage                    2.37         2.37
total                      152.82       94.54
=========================  ===========  ===========

==================================  ===========  ===========
unit                                release 1.1  release 1.2
==================================  ===========  ===========
SRAM macros                         107.33       54.20
gain lanes (6)                      14.91        14.80
clock tree buffers                  12.00        11.19
repair buffers, top-level logic     4.25         4.39
zone updaters (6)                   3.56         3.52
configuration decoder               2.75         0.66
zone window                         2.40         2.38
histogram capture registers         1.83         0.08
result assembler                    1.51         1.50
others                              2.28         1.82
==================================  ===========  ===========

The macros saved 53.13 mW, against the 52.93 mW expected from the counts, and
the capture and configuration registers 3.84 mW. The clock tree has 868
buffers against 736 and saved 0.81 mW only, since the gated groups' trees
still run in every cycle up to their gates. What is left is mostly the
macros' fixed 44 mW and the lanes, whose gates are open in 82% of the run.

Release 1.3
~~~~~~~~~~~

At 625.0 ps the workload runs the same cycles in 12% less time, so every
dynamic figure was expected to rise by 709.2/625.0 = 1.135. The macros' fixed
44 mW and the leakage were expected to stay. From release 1.2's 94.54 mW that
gives 44 + 2.37 + 48.17 x 1.135 = 101.0 mW. The release 1.3 layout draws
101.76 mW (sign-off's power check on the working build of commit ``fd83734``,
run with ``--record``), 13.24 mW under the goal of 115 mW.

=========================  ===========  ======================  ===========
class                      release 1.2  release 1.3, expected   release 1.3
=========================  ===========  ======================  ===========
macros                     54.20        55.30                   55.29
clock network              11.28        12.80                   12.16
sequential                 18.14        20.58                   21.17
combinational              10.92        12.39                   13.14
internal                   34.40        39.03                   39.28
switching                  13.77        15.62                   16.04
leakage                    2.37         2.37                    2.44
total                      94.54        101.02                  101.76
=========================  ===========  ======================  ===========

==================================  ===========  ======================  ===========
unit                                release 1.2  release 1.3, expected   release 1.3
==================================  ===========  ======================  ===========
SRAM macros                         54.20        55.30                   55.29
gain lanes (6)                      14.80        16.79                   17.08
clock tree buffers                  11.19        12.70                   12.06
repair buffers, top-level logic     4.39         4.98                    5.28
zone updaters (6)                   3.52         3.99                    4.53
configuration decoder               0.66         0.75                    0.79
zone window                         2.38         2.70                    2.87
histogram capture registers         0.08         0.09                    0.08
result assembler                    1.50         1.70                    1.71
others                              1.82         2.07                    2.07
==================================  ===========  ======================  ===========

The expected macro figure scales only the macros' Liberty power beyond their
2.06 mW of leakage. The total came out 0.74 mW above the scaled figure. The
zone updaters drew 0.54 mW more than scaled, with the 150 registers of their
configuration copies and coefficients, and the lanes and repair buffers 0.59
mW more, with the larger cells of the synthesis at 625 ps (81,517 cells
against 78,972). The clock tree drew 0.64 mW less than scaled. Its 836
buffers are fewer than release 1.2's 868.

Power sources
-------------

The chip feeds the block over its M9 straps at its bump sites, with a 40 um
bump pitch for each rail. ``scripts/power_sources.py`` reads the M9 straps of
``VDD`` and ``VSS`` from the final DEF and prints the feed points in the form
that the sign-off configuration takes (``sources.VDD = [["M9", x, y], ...]``):

* The bumps of each rail lie on a 40 um grid about the die centre, and the
  ``VSS`` grid is offset by 20 um in both directions.
* A bump is a 16 um pad, centred between two straps of its own net at the
  nearest such place to its grid site.
* The pad feeds both straps at its centre and 6 um above and below it.

The whole strap is never a source, because a grid fed along all its straps
shows almost no drop.

Checks
------

``make check-clock`` reads the final database with its extracted wires at the
slow, typical and fast corners. It takes the late arrival of the rising clock,
with the SDC's derates, at every clock pin of an edge-triggered register and
at the 16 SRAM clock pins. The insertion delay is the latest arrival and the
skew is the latest less the earliest, both from the same arrival, so the skew
leaves out the spread of the derates. It prints a table and fails when the
insertion delay exceeds 380 ps or the skew exceeds 60 ps at any corner, when a
sink has no arrival, or when it finds other than 16 SRAM clock pins.

``make check-vt`` counts the standard cells of ``final.v`` by threshold
flavour and fails when SLVT cells are more than 28% of them. Macros are
listed and not counted.

``make scan-shift`` traces each chain in the final database from
``scan_in[k]`` through buffers, inverters and the ``SI`` pins of the scan flops
to ``scan_out[k]``. It fails on a fork, a break, a chain that ends at another
port, or a scan flop on no chain. It writes the chain order (``chains.tsv``),
the length and polarity of each chain for the testbench, and the delays of the
shift mode at the slow and fast corners as SDF. The testbench
(``tests/scan/scan_shift_tb.sv``) runs the final netlist with the kit's cell
models (copies of its RVT files renamed to the LVT and SLVT cells) and the
project's SRAM models, in four states from unknown, once with each corner's
delays and the timing checks on. It shifts a pattern at 200 MHz with
``scan_en`` high, driving each bit at the falling edge, and checks every
output bit of every chain once the chain is full. Each ``SDFH`` flop has only
an inverted output, so a chain of odd length inverts. Any mismatch, unknown
bit or timing check violation fails the run.

``make signoff`` builds the flow from the netlist to GDS, the views and the
picture, then runs the sign-off command and the project's own checks: the
three above, the slice check and the floorplan check on the final database, and
the four-state run. Each runs even if an earlier one fails, and the target
fails if any did. A whole run takes about 20 minutes and 36 GB, so run one at a
time.
