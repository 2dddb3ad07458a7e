Third whole sign-off run
========================

The third whole run read the layout that the flow of commit ``2997bbb``
builds, after the fixes of the first run (``signoff_first.rst``). The next
commit, ``048a440``, changed only the equivalence job, so the layout of either
commit is the same one. It ended
``SIGNOFF FAIL`` with 26 checks passed and two failed::

    FAIL  ir           0 of 2 items passed, 1190 s
            fail drop/VDD: 20.789 % (at most 2), 146 mV at u_hist_ram7.u_macro (237.868, 134.808)
            fail drop/VSS: 23.18 % (at most 2), 162 mV at u_state_ram0.u_macro (94.666, 50.544)
    FAIL  rtl          5 of 6 items passed, 2222 s
            fail registers: 846 of 13332 registers' next states differ from the RTL:
            g_lane[0].u_lane.product_carry_q[0][10], ... and 841 more
    figures: ... power_mw=153.51 period_ns=0.7092 setup_slack_ns=9.8e-05 hold_slack_ns=0.013947 ...

Slack, electrical, parasitics, clocks, DRC, LVS, routing, equiv, crossings,
gate-level simulation of the final netlist, power, coverage and mutants all
passed. The second run, stopped once its IR result was read, had shown 30
scan-enable pins over the slew limit and three SRAM data pins 4 ps short of
hold; the ECO stage's repair with ``scan_en`` free and a 10 ps hold target
cleared both.

The IR miss is described in ``ir_drop.rst`` and stands in
``signoff/pending``.

The rtl check compares the final netlist register by register with the RTL.
The 846 registers it names are the carry-save product and tree registers of
the lanes and the partial products of the updaters, which synthesis splits
differently from the RTL while keeping each sum. The placed netlist proves
equal to the RTL with registers unpaired, and the sign-off equiv check proves
the final netlist equal to the synthesized one, so these registers are listed
under ``[[retimed]]`` with that reason. A run of the rtl check alone on the
same layout then passed::

    PASS  rtl          7 of 7 items passed, 670 s
            note: not a full proof: 245 of 42763 compare points rest on 20000 random cycles
            (g_lane[0].u_lane.excess_q[30], ...)

=====================  ===================  ==================  ================
figure                 first run            third run           limit
=====================  ===================  ==================  ================
setup slack            +26.8 ps             +0.1 ps             0
hold slack             +5.3 ps              +13.9 ps            0
electrical             7 pins over          clean               clean
DRC                    M7.W.2, 6 markers    clean               stock rules
static IR drop         not run              20.8% / 23.2%       2%
power                  not run              153.5 mW            n/a
=====================  ===================  ==================  ================

The setup slack fell from the flow's +15.4 ps to sign-off's +0.1 ps, which
leaves no margin for a later ECO.
