First whole sign-off run
========================

The first whole sign-off run read the routed layout of commit ``e63d4ce``
(6 lanes, 96,773 cells) with the bump sources of commit ``70850e0`` added. It
ended ``SIGNOFF FAIL`` with 18 checks passed, among them slack in both modes at
every corner, clocks, routing, LVS, macros, grid, coverage, mutants and the
frame-time goal::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 7 pins over; worst g_lane[1].u_clock_gate.u_cell/SE 0.3348 ns (at most 0.32)
    FAIL  parasitics   0 of 3 items passed
            fail SS: 33 of 109328 loaded nets have no or partial parasitics: clock_delay_clock_tap_0_0, ...
    ERROR rtl          yosys exited with 1: ... Cannot add cell `\clock_delay_clock_tap_0_0' because a
                       signal with the same name was already created
    FAIL  drc          3 of 4 items passed
            fail rule/M7.W.2: 6 of 'Max. horizontal width of M7 : 640nm' at (153.67, 103.32) ...

Causes and fixes
----------------

The clock-tree script named 33 buffers exactly like the nets they drive (the
trunk taps, their delay buffers and the SRAM clock buffers). The netlist
reader refuses a cell named like a net, so every check that reads the final
netlist stopped: rtl, equiv, structure, crossings, gatesim, power and IR. The
same clash left those nets without parasitics. The buffers now carry a
``_buffer`` suffix.

Seven scan-enable pins, the clock gates' test enables among them, reached
335 ps of slew against the library's 320 ps. The flow's own extraction read
them under the limit. The ECO stage now holds slews to 290 ps, which repaired
52 pins in one round with no loss of slack.

The macro supply stripes join their rows through via arrays 64 cuts long.
Their merged M7 pads are 7.2 um wide, against the deck's 0.64 um limit on the
width of a vertical layer. The cuts on M5 and M7 now stand apart at twice the
cut pitch.

The record check failed because no ``runs/signoff.csv`` existed yet.

=====================  ==========================  ==========================
figure                 this run                    limit
=====================  ==========================  ==========================
setup slack            +26.8 ps                    0
hold slack             +5.3 ps                     0
frame cycles           70,047                      282,000
synthesized cells      80,665                      160,000
core area              51,016 um2                  n/a
=====================  ==========================  ==========================

Not judged in this run, because the netlist could not be read: static IR drop,
power, the crossings, equivalence with the RTL and the gate-level simulation
of the final netlist.
