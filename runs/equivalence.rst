Register pairing in the rtl check, and the final netlist's proof
================================================================

The third whole sign-off run failed its rtl check on 846 registers of the
lanes, which were then listed under ``[[retimed]]`` as carry-save and product
registers that synthesis splits differently from the RTL. That reason did not
hold. Synthesis does not retime, and its register record lists every register
of the lanes as kept, none moved.

Cause
-----

The flow's synthesis was run again with its stages written, in
``build/equiv_lab/synth``, and gave a netlist identical to the flow's. A
sign-off configuration in the same folder, without the ``[[retimed]]`` entry,
pointed the rtl check at that netlist (written as DEF, without placement). It
reproduced the failure in 232 s::

    FAIL  rtl          5 of 6 items passed, 232 s
            fail registers: 846 of 13332 registers' next states differ from the RTL:
            g_lane[0].u_lane.product_carry_q[0][10], ... and 841 more
            note: 210 registers of the RTL have no partner: g_lane[0].u_lane.product_carry_q[0][4],
            g_lane[0].u_lane.product_carry_q[0][3], ...
            note: 210 registers of the final netlist have no partner:
            g_lane[0].u_lane.product_carry_q[0][19], g_lane[0].u_lane.product_carry_q[0][20], ...

``product_carry_q`` is declared ``logic [23:5] product_carry_q [KERNEL_TAPS]``.
The check's RTL reader numbers the bits of each word from 0 to 18, and
synthesis names the flip-flops by the declared numbers 5 to 23. The check
therefore pairs each bit with the flip-flop five places higher, and bits 0 to
4 and 19 to 23 have no partner on one side (5 bits of 7 taps in 6 lanes, 210
on each side). The 846 points are 588 ``product_carry_q`` bits, 90
``tree_sum_q`` and ``tree_carry_q`` bits whose next states read the mispaired
bits, and 168 tree bits left without a match. ``excess_q``, ``step_low_q``,
``step_high_q`` and ``filter_product_q`` did not differ: they are products
that the check leaves to its random cycles.

Proposed fix
------------

Declare the words from bit 0 in ``rtl/gain_lane.sv``::

    -  logic [23:5] product_carry_q [KERNEL_TAPS];
    +  logic [18:0] product_carry_q [KERNEL_TAPS];

No other line changes, because the assignment and the read take 19 bits
already. A copy of the RTL with this change was synthesized in
``build/equiv_lab/fix``, and the rtl check ran on it with its own copy of the
configuration, again without ``[[retimed]]``::

    PASS  rtl          7 of 7 items passed, 547 s
            note: not a full proof: 246 of 42727 compare points rest on 20000 random cycles
            (g_lane[0].u_updater.filter_product_q[10], ...)

The netlist is byte for byte the flow's once the 798 ``product_carry_q`` names
are shifted back by 5, so the change costs no cell. With it, the
``[[retimed]]`` entry can go. Until then the entry stays, with its reason
corrected.

=======================================  ==================  ==================
figure                                   RTL as it stands    words from bit 0
=======================================  ==================  ==================
rtl check, no ``[[retimed]]``            fail, 846 points    pass
registers without partner                210 / 210           0 / 0
points on random cycles                  not given           246 of 42,727
standard cells                           80,665              80,665
flops                                    13,542              13,542
=======================================  ==================  ==================

The change on the layout
------------------------

The flow was run with the change, from synthesis on. The netlist differs from
the committed one in the 798 register names alone, yet the placer, whose
order follows the names, came out with a different placement, and that
placement does not close. The table compares it with the committed RTL
through the same scripts. The clock-buffer stacks of the IR record were in
their first form, and the last two rows come from a copy of the routing
stage that lets global routing keep its overflow and times the result.

=========================================  ==================  ==================
figure                                     RTL as it stands    words from bit 0
=========================================  ==================  ==================
cells and SLVT share after placement       89,141, 12.4%       89,303, 15.3%
global-route overflow, grid alone          0 tracks            1 track
global-route overflow, with the stacks     1 track             3 tracks
slow setup WNS at global route             -55.9 ps            -219.8 ps
the same after repair                      +2.3 ps             -49.3 ps
=========================================  ==================  ==================

The overflow stands in the top strip at the mouths of the lane 1 and lane 3
channels (x = 58 to 62 um and 172 um, y = 176 to 183 um), where the lanes'
cells fill the strip to 53 to 61% while the rest of it holds 19 to 23%. The
worst path after global routing runs from ``g_lane[5].u_updater.new_level_q``
to ``u_results.slot_q``, through an INVx1 at (174.9, 77.8) um driving 32.9 fF
across the column of ``u_state_ram2``.

The change was therefore not made in release 1.0, and the ``[[retimed]]``
entry stayed, with the cause above as its reason. That one renaming moves the
route this far shows how little margin that placement left in the top strip
and across the columns.

Release 1.1 makes the change and drops the entry. Its floorplan splits the
columns around a middle channel, and both netlists, the renamed one and the
one of release 1.0, reach global route with no overflow and positive setup
after repair (``middle_channel.rst``, run 14: +17.2 ps and +18.3 ps). The rtl
check of the release 1.1 run reads the final netlist with no ``[[retimed]]``
entry (``release.rst``).

Final netlist against the RTL
-----------------------------

The placed database and final netlist of this release's flow run were
copied into ``build/equiv_lab`` and proved with::

    make equiv-final EQUIV_DIR=build/equiv_lab/equiv NETLIST=build/equiv_lab/place.v \
      FINAL_NETLIST=build/equiv_lab/final.v

::

    equiv: PASS, place.v equals the RTL (32 s)
    equiv: PASS, final.v equals the placed netlist, and so the RTL (3 s)

One AND2 of ``g_lane[1].u_updater`` was changed into an OR2 in a copy of each
netlist. The placed mutant gave no answer against the RTL after 413 s and the
final mutant none against the placed netlist after 31 s, so both targets
failed. The paired proof named the changed cell as its first suspect.

Points left to random cycles
----------------------------

The rtl check proves each register's next state with a bounded search and
leaves a point that the search does not decide to its random runs. The
release 1.1 runs all read the same layout and gave the same list
(``rtl/points.txt`` in the check's folder)::

    PASS  rtl          7 of 7 items passed, 3114 s
            note: not a full proof: 707 of 42727 compare points rest on 20000 random cycles

Every output, clock, reset and macro input was proved, and 12,835 of the
13,542 register next states. The 707 open points are products in the
lanes. Their low four bits are proved.

======================  ==============  ========================  ======
register                unit            bits left                 points
======================  ==============  ========================  ======
``excess_q``            gain lane       all 40 (two words)        240
``step_low_q``          zone updater    4 to 33                   179
``step_high_q``         zone updater    4 to 33                   180
``filter_product_q``    zone updater    4 to 21                   108
======================  ==============  ========================  ======

The reciprocal divider, the carry-save trees and ``product_carry_q`` are
all proved. The count follows the netlist that is checked:

==========================================  ==================
netlist                                     points left
==========================================  ==================
synthesized, ``product_carry_q`` [18:0]     246 of 42,727
final, layout of ``2997bbb``                245 of 42,763
final, release 1.0                          717 of 42,763
final, release 1.1                          707 of 42,727
==========================================  ==================

The release 1.0 figures count 12 RTL registers more. Its list names the
sign bits of ``step_low_q`` and ``step_high_q`` twice in three lanes,
which were matched by behaviour under the ``[[retimed]]`` entry and not
by name. Numbering ``product_carry_q`` from bit 0 added no open point. The
rise from the synthesized netlist to the final one follows the repairs
after synthesis, which rebuilt 587 logic cones at placement and 395 at
the clock tree. The final netlist holds 1,510 rebuilt gates, 820 of them
in the zone updaters. The synthesized netlist keeps the RTL's arithmetic
structure. Once those cones are rebuilt, the search most likely gives up
on more product bits. The same layout gives the same list in every run.

The chain of this record leaves nothing to simulation. In release 1.1
the placed netlist was proved equal to the RTL at all 133 outputs
(``scan_out`` aside) and 1,968 SRAM input pins with no open point, and
the final netlist equal to the placed one with all 13,552 registers
paired and ``scan_en`` free::

    equiv: PASS, place.v equals the RTL (46 s)
    equiv: PASS, final.v equals the placed netlist, and so the RTL (4 s)

Sign-off's equiv check proved the final netlist equal to the synthesized
one, all 13,542 registers included. Together they prove every output and
SRAM pin of both netlists equal to the RTL. They do not prove that each
of the 707 registers equals its RTL namesake, and the first proof starts
the RTL from any state, holds ``scan_en`` at 0 and lets an x of the RTL
take any value. The resets are proved by the rtl check.

Not checked
-----------

The rtl check ran on the synthesized netlist only, not on the final layout of
this run. The whole sign-off run, which also reads the final layout, was not
run here.

The point list of the run on the synthesized netlist (246 points) and the
report of the run on the layout of ``2997bbb`` (245) were not kept, so only
the counts of those two runs are known.
