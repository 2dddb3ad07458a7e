ECO netlist as the equivalence reference
========================================

Release candidate ``52a448f`` ended ``SIGNOFF OPEN`` on one point of
sign-off's equiv check. Its reference (``files.synth``) was a fresh synthesis
of the changed RTL, while the patched layout's netlist is the base's netlist
with the patch. Synthesis had built lane 1's zone updater afresh, 2,078 cells
against the base's 2,082, and the check stopped at its conflict limit on the
next state of ``g_lane[1].u_updater.filter_product_q[16]``, a register that
the change does not reach. Patience 8 changed nothing.

Cause and fix
-------------

The check matches the two netlists' structure before it proves what is left,
and a restructured multiplier bit left it too much to prove. The reference is
now built the way the layout was: ``eco/eco_netlist.py`` takes the base's
synthesized netlist, finds the 160 level taps there as the patch stage finds
them in the layout, synthesizes ``eco/level_max_patch.sv`` alone for those
taps' polarity, and puts its 632 cells in (back-end notes, *The ECO and its
sign-off*). The base's lines stay as they were.

The first run took the candidate's patched layout (final DEF ``055b90a1...``)
with the ECO netlist built from the base's synthesis, ``signoff run --only
equiv``::

    PASS  equiv        6 of 6 items passed, 68 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more

The layout that ``make eco`` builds at ``0722e24`` has the same final DEF,
byte for byte.

Proof of the ECO netlist
------------------------

=========================================================  ==============================  ====================================
run                                                        result                          time
=========================================================  ==============================  ====================================
ECO netlist against the changed RTL, the job of            exit 2, "no relation between    259 s
``make equiv``                                             the registers was found"
the copy's synthesized netlist against the changed RTL     equivalent                      42 s
(``make -C build/eco/source equiv``)
ECO netlist against the copy's synthesized netlist,        equivalent (mode settled)       under a minute
registers free, clock gates as enables
ECO netlist with the taps of level bits 3 and 13           exit 2, fails                   under a minute
exchanged, the same proof
ECO netlist, tap of level bit 3 inverted, the same proof   exit 2, fails                   52 s
ECO netlist, reset register read inverted, the same proof  exit 1, not equivalent at       9.5 s
                                                           ``hist_tready``
=========================================================  ==============================  ====================================

The direct proof failed because the patch registers run on the free clock with
their gate enables as selects, where the RTL gates their clock, and the job of
``make equiv`` pairs registers by behaviour with clocks as given. ``make
equiv-eco`` therefore chains the second and third rows. The wrong netlist came
from ``eco/eco_netlist.py --swap-taps 3,13`` and was run through ``make
equiv-eco ECO_NETLIST=build/eco/wrong_tap/synth.v``. Its diagnosis::

    diagnosis: suspect: level_max_patch._0565_ (AO22x1_ASAP7_75t_SL) net level_max_patch.level[3]
    diagnosis: suspect: u_state_ram0._173_ (AO221x1_ASAP7_75t_L) net u_state_ram0._033_
    diagnosis: suspect: u_state_ram0.u_macro.wd_in[19] (pin) net u_state_ram0._033_
    diagnosis: suspect: level_max_patch._0603_ (AO22x1_ASAP7_75t_SL) net level_max_patch.level[13]
    Verdict: INCONCLUSIVE (exit 2)

The checker found the exchanged selects but gave no answer, which fails like
any answer but exit 0.

An inverted tap ends the same way. ``make eco-netlist
ECO_DIR=build/eco/wrong_invert ECO_NETLIST_INVERT=3`` puts an inverter between
the patch's output and the entry pin of level bit 3. The proof of that netlist
(``make equiv-eco ECO_NETLIST=build/eco/wrong_invert/synth.v
EQUIV_DIR=build/equiv_wrong_invert``) named ``u_state_ram0.u_macro.wd_in[3]``
and the inverter as suspects, but its runs from reset found no case in which
the netlists part and left 3,969 registers of the reference unknown. A level
bit comes from the result registers (``u_results.slot_q``), which no reset
sets and which load only while a frame runs, so a short run from reset never
gives a tap a known value.

A fault that a short run from reset reaches is refuted. These commands put an
inverter after the reset synchronizer's register, which the patch reads as
well, so that every reader sees its complement::

    make eco-netlist ECO_DIR=build/eco/wrong_reset ECO_NETLIST_INVERT_REGISTER=u_reset_sync.reset_q
    make equiv-eco ECO_NETLIST=build/eco/wrong_reset/synth.v EQUIV_DIR=build/equiv_wrong_reset

The proof of the copy's netlist passed as before (65 s). The proof of the
wrong netlist ended not equivalent (exit 1) after 9.5 s, with 1,599 points
that differ (``field_tvalid``, ``hist_tready``, ``level_tvalid`` and the data
of ``histogram_read_q[0]`` among them), and it named the reset register and
the added inverter as the only suspects. Its counterexample runs two frames
and ends at the output ``hist_tready``, which is 1 in the reference and 0 in
the wrong netlist. ``make equiv-eco`` failed, and the whole run took
1 min 53 s.

Not checked
-----------

No fault on the level path has been refuted. The exchanged and the inverted
taps end without an answer, which fails, and the refuted fault lies in the
base's reset path, which the patch only reads.

The ECO netlist's patch is a second synthesis of ``level_max_patch.sv``, for
the synthesized netlist's tap polarity, and not the layout's patch netlist.
Its timing estimate (44 ps short at 625 ps) is not a figure of the layout.
