Timing correlation with sign-off
================================

On the layout of the third whole sign-off run, the flow's final report read
+15.4 ps of worst setup slack at the slow corner and sign-off read +0.1 ps.
The worst paths of both reports were compared line by line, and the slack of
every endpoint in sign-off's timing tables was compared with the flow's own
at the slow and fast corners. The flow's sessions were rerun on copies of the
routed and ECO databases in a scratch folder.

Worst path
----------

Both reports name the same path, from ``field_tready`` to
``u_field_out.count_q[2]``. The flow's report::

                          311.6  311.6   clock network delay (propagated)
                          355.0  666.6 ^ input external delay
                          289.4  998.6   clock network delay (propagated)
                                  15.4   slack (MET)

Sign-off's report of the same path::

     21  13.5937  0.0191  0.0290  0.3304 ^ clkbuf_leaf_48__06160_/Y (BUFx12f_ASAP7_75t_SL)
                  0.0194  0.0012  0.3316 ^ g_lane[3].u_updater.step_low_q[14]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                          0.3550  0.6866 ^ input external delay
                                  0.0001   slack (MET)

=============================================  =========  ==========
part of the path                               flow (ps)  sign-off
=============================================  =========  ==========
clock arrival at the reference register        311.6      331.6
data, from the port to the register            632.2      631.0
clock arrival at the capturing register        289.4      292.9
setup time                                     18.3       18.4
slack                                          +15.4      +0.1
=============================================  =========  ==========

Cause
-----

The port budgets count from the clock arrival at one register, which the
sign-off helper that the SDC sources picks as the register nearest the mean
arrival, at the moment the SDC is read. The final stage read the SDC before it
extracted the wires, so the helper ranked the registers on timing without
wires and picked ``u_ingest.write_data_q[16]``, which on the extracted wires
is clocked 20 ps before sign-off's reference register. The route and ECO stages
read the SDC in the same order, so their repairs aimed at the same optimistic
figure. Read after the extracted wires, the helper picks
``u_histogram_crossbar.staging_q[29]`` (325.1 ps) and the flow reads +1.9 ps.

The remaining 1.8 ps come from the extraction. The flow uses the platform's
rules and the kit's via resistances, as sign-off does, but the router's own
extraction engine, which reads 208.11 pF of wire capacitance on this layout
against sign-off's 194.76 pF, and a clock trunk that is 3 to 4 ps faster
(``clock_spine_driver`` 40.8 against 44.9 ps). The mean clock arrival at the
slow corner is 303.6 ps in the flow and 308.0 ps in sign-off. The flow's
session on sign-off's parasitics reads -0.2 ps with three corners loaded and
0.0 ps with the slow corner alone, so the reference register shared by all
corners of one session costs a further 0.2 to 0.4 ps.

Endpoint by endpoint
--------------------

With the SDC read after the wires, the flow's figures differ from sign-off's
as follows (flow minus sign-off, a positive figure being optimistic):

=====================================  =========  ========  ===============
check and endpoints                    endpoints  mean      most optimistic
=====================================  =========  ========  ===============
setup, slow, under 100 ps              2,318      -4.3 ps   +3.7 ps
hold, fast, registers, under 40 ps     16,013     +0.6 ps   +5.7 ps
hold, fast, SRAM data, under 40 ps     585        +2.4 ps   +11.6 ps
=====================================  =========  ========  ===============

The largest hold offset, at ``u_field_ram0.u_macro/wd_in[25]`` (flow
33.4 ps, sign-off 21.8 ps), is extraction as well. Its data nets carry 7.7 and
13.5 fF in the flow against 6.2 and 11.3 fF in sign-off, and the trunk above
the macro's clock buffer is faster.

The flow was also pessimistic at gates that take one signal on several inputs,
because the router's timer times such inputs as switching together and
sign-off's timer one by one. The lanes' ``overflow_q`` read 55.7 ps against
sign-off's 91.7 ps, and ``u_field_ram1.u_macro/wd_in[14]`` 22.8 ps of hold
against 32.7 ps. Timed one by one, they read 91.7 and 32.7 ps.

The following were checked and agree:

* The SRAM derate is applied. ``u_field_ram1.u_macro/rd_out[0]`` takes
  239.8 ps (1.10 times the typical view) and its path to
  ``u_field_out.entry_data_q[2][0]`` reads 188.7 ps in the flow and
  188.6 ps in sign-off.
* On sign-off's parasitics, with the inputs of a gate timed one by one, the
  flow's slack agrees with sign-off's within 0.5 ps at 2,317 register setup
  endpoints under 100 ps and at 16,439 register and 672 SRAM hold endpoints
  under 40 ps. The OCV derates, the uncertainty, the clock arrival at the
  macros and the reconvergence credit therefore agree.
* Each corner reads its own parasitics. With only the slow corner read, the
  fast corner showed -61.1 ps of hold, so ``read_spef -corner`` annotates one
  scene, and the flow already read the file for every corner.
* The shift mode, which the flow did not time, read the same hold slack as
  the functional mode in the third run (13.9 ps at the fast corner). It checks
  hold on the same paths with the same port delays of zero, and without the
  extra uncertainty at the SRAM clock pins.

Some paths stay pessimistic in the flow, also on sign-off's parasitics. The
149 output ports read 7 to 39 ps less slack than in sign-off, for setup and
hold at both corners (``scan_out[0]`` to ``[4]`` 38.5 ps less hold at the slow
corner). The reference register that the helper picks in the router's session
also differs from sign-off's at every corner. Paths from ``hist_tlast`` read
up to 60 ps less setup slack, and three SRAM data pins whose driver sees a
247 ps slew (``u_hist_ram4.u_macro/wd_in[92]``) 21 ps less. The causes were
not found. No port and no SRAM pin was optimistic by more than 0.3 ps.

Fix
---

* Every stage reads the SDC once its wires are estimated or extracted: the
  clock tree stage before its repair, the route stage after global routing and
  after extraction, and the ECO and final stages after reading the extracted
  parasitics.
* The final stage times the shift mode at all three corners beside the
  functional mode, and the flow's slack check reads both.
* The layout sessions time the inputs of a gate one by one, as sign-off does.
* The ECO stage aims at 10 ps of setup slack and 12 ps of hold slack, in place
  of 0 and 10 ps, and the route stage repairs the global routes to the same
  figures, in place of 5 and 3 ps. At the slow corner the flow is at most
  3.7 ps optimistic, so 10 ps leaves about 6 ps at sign-off for a later ECO.
  At the fast corner 12 ps covers the 11.6 ps seen at an SRAM data pin.

Results
-------

The final stage alone, on the ECO database of the third run:

======================  ===========  ===========  ==========
figure                  flow before  flow after   sign-off
======================  ===========  ===========  ==========
setup, func, slow       +15.4 ps     +1.9 ps      +0.1 ps
setup, func, typical    +112.5 ps    +100.1 ps    +99.7 ps
setup, func, fast       +161.5 ps    +150.3 ps    +149.0 ps
hold, func, slow        +38.5 ps     +38.5 ps     +37.8 ps
hold, func, typical     +22.0 ps     +22.0 ps     +21.6 ps
hold, func, fast        +14.4 ps     +14.4 ps     +13.9 ps
setup, shift, slow      not timed    +397.1 ps    +397.2 ps
hold, shift, fast       not timed    +14.4 ps     +13.9 ps
======================  ===========  ===========  ==========

The ECO stage with the new order and targets, run on a copy of the routed
database of the same flow, then the final stage and the sign-off groups
``slack`` and ``electrical`` (both passed, 499 s):

======================  ===========  ==========
figure                  flow         sign-off
======================  ===========  ==========
setup, func, slow       +15.8 ps     +13.9 ps
setup, func, typical    +110.4 ps    +109.2 ps
setup, func, fast       +159.3 ps    +157.8 ps
hold, func, slow        +39.6 ps     +38.7 ps
hold, func, typical     +23.9 ps     +23.8 ps
hold, func, fast        +15.9 ps     +14.8 ps
setup, shift, slow      +397.1 ps    +397.2 ps
hold, shift, fast       +15.9 ps     +15.2 ps
slew, load, fanout      0            passed
======================  ===========  ==========

The ECO took 71 s: one round of repair (3,465 new or resized cells, 6,646
nets rerouted, no router violation) and two rounds for slews. The layout has
99,863 cells, 1,219 more than the third run's, almost all of them hold
buffers for the higher hold target.

Not checked
-----------

Only the ``slack`` and ``electrical`` groups of sign-off were run on the new
ECO layout, so its clocks, DRC, LVS and the rest are unchecked. The reference
register is still shared by the corners of one session, which sign-off picks
for each corner. The extraction difference is covered by the margins, not
removed.
