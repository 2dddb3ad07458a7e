Fourth whole sign-off run
=========================

The fourth whole run read the layout that the flow of commit ``a3be317``
builds: the new power grid with stacks beside the SRAM clock buffers. It was
run from a fresh clone at commit ``17d7adc``, whose flow is the same, with
``build`` empty. It ended ``SIGNOFF FAIL`` with 27 checks passed, one open and
one failed::

    OPEN  ir           1 of 2 items passed, 3168 s
            fail drop/VDD: 2.0197 % (at most 2), 14.1 mV at clock_spine_driver (21.114, 93.15)
    PASS  drc          3 of 3 items passed, 5271 s
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.017093, recorded as 9.8e-05 (within 0.0142)
    figures: ... cell_area_um2=14376 wire_length_um=1.1524e+06 power_mw=153.77 period_ns=0.7092
             setup_slack_ns=0.017093 hold_slack_ns=0.010657 ...

Slack (42 of 42), electrical, clocks, DRC, LVS, routing, the rtl check with
the ``[[retimed]]`` entry, gate-level simulation of the final netlist, power,
coverage and mutants passed. The new grid's M8 straps on every rail track
passed DRC on the 111 windows that the deck ran on. The VDD miss at the spine
driver led to the trunk buffers' stacks (``ir_drop.rst``). The record check
failed because the setup slack grew by 17 ps over the third run's, more than
the 2% of the period that the check allows; the recorded figures are renewed
from the closing layout.

The make target's own checks after the sign-off command did not run, because
make was stopped while the command ran, once the IR result of the same layout
was known, and the command was left to finish.

================================  ==============  ===============
figure                            third run       fourth run
================================  ==============  ===============
IR drop VDD / VSS                 20.8% / 23.2%   2.02% / within 2%
setup slack, slow corner          +0.1 ps         +17.1 ps
hold slack, fast corner           +13.9 ps        +10.7 ps
placed cells                      98,644          100,982
cell area                         14,235 um2      14,376 um2
power at the workload             153.51 mW       153.77 mW
checks passed                     26              27
================================  ==============  ===============
