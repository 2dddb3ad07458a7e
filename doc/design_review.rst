Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
failing case that they worked through, with its severity, the fix now in the
specification and the test or run that covers it. A second review of the plan
added findings 16 and 17. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - The streamed field lags the streamed levels by one update. Gain pass 12
       uses the levels of update 11, so a zone stepping from 512 to 552 in the
       last update is shown about 8% brighter than its gain compensates.
     - A closing field pass after the last update computes BL and g from the
       final levels and writes the field banks only.
     - Every bench run compares the field stream with the model's BL and g of
       the streamed levels.
   * - 2
     - serious
     - The 30-cycle latency fails at row starts and on straddling words when
       words are prefetched or carried across steps.
     - Superseded by finding 16: no word is kept from an earlier step, and a
       straddling result word is written after every step that fills some of
       its slots.
     - RTL latency assertion on every step of every gain pass, in every bench
       run, at 8 lanes and in the runs at 4, 5, 7 and 10 lanes.
   * - 3
     - serious
     - The error-sum stage cannot be one cycle. alpha * E, the shift, the
       subtraction and the clamp take about 790 ps derated against 643 ps.
     - Three stages: products, shifts and subtraction, clamp.
     - Placed timing at the slow corner with OCV and uncertainty.
   * - 4
     - serious
     - Clip energy at two bins a cycle in 5 cycles leaves two 8 x 20 products,
       the running sum and sat24 in one cycle.
     - Carry-save running sum, with the final adder and sat24 in stages of
       their own, 7 cycles.
     - Placed timing at the slow corner with OCV and uncertainty.
   * - 5
     - serious
     - A clock gate that powers up closed keeps its registers at random values
       through reset.
     - Every gate enable is ORed with the synchronized reset, and ``rst_n`` is
       held for at least 4 cycles.
     - Gate-level simulation from random starts and all ones, and the
       four-state run with no control output unknown after reset.
   * - 6
     - serious
     - A reset of the block alone in mid-packet loses framing, so data beats
       can be read as configuration writes.
     - Every header carries a sync word, a type and a beat count. A bad header
       or a tlast off the count drops to the next tlast. The interface
       document states what each output shows when reset cuts a frame.
     - Bench runs with reset in mid-packet on each stream and with every kind
       of malformed packet.
   * - 7
     - moderate
     - The configured initial level never takes effect if the zone state is
       initialized right after reset.
     - Initialization runs at the first frame start after reset, with the
       configuration just loaded.
     - Bench run with a configuration between reset and the first frame.
   * - 8
     - moderate
     - An iteration count of 0 never starts the field streamer, and counts
       above 38 miss 200 us at 4 lanes.
     - The register holds 1 to 12 and clamps other writes.
     - Bench run writing 0 and 15.
   * - 9
     - moderate
     - A handshake completes in the reset window, because ``hist_tready`` is a
       flop that stays high while the synchronizer output rises.
     - Ready and valid outputs are ANDed with the inverse of the synchronized
       reset after their flops.
     - Bench reset runs check that no handshake completes in reset, and a
       transfer in the first cycle after reset.
   * - 10
     - moderate
     - The kit's SRAM model ORs each write into the old word, so a slot holding
       0x200 rewritten with 0x1FF reads 0x3FF.
     - The project's own overwrite model is used in every simulation and given
       to sign-off as the macro model.
     - Unit test that rewrites a word with fewer bits set, seen to fail on the
       kit's model.
   * - 11
     - moderate
     - Only 8 lanes fit the bank layout of the plan.
     - The pass schedule is defined for every lane count, with a registered
       histogram crossbar and result words written after each step.
     - The bench against the model at 4, 5, 7 and 10 lanes.
   * - 12
     - moderate
     - A 14-bit divider is not exact when T is 8 BL or more.
     - The divider runs only when 2048 T < 8191 BL, else g is 4095 at once.
     - Model tests at the cap boundary and the bench extremes run.
   * - 13
     - moderate
     - A bench assertion cannot see bank reads or error writes.
     - The latency check is an RTL assertion in the sequencer.
     - Seen to fire once with one extra pipeline stage, then passing.
   * - 14
     - moderate
     - The cell area is underestimated, so the first outline would be at 67%.
     - The outline is fixed from the area measured at the first synthesis.
     - First synthesis count and the floorplan check of utilization.
   * - 15
     - moderate
     - One register a row drifts from its pin, and each lane reads two banks
       in opposite bit order.
     - 16 registers in 17 rows, and a capture register for each histogram
       macro with the buffer select behind it.
     - The slice check on the routed database.
   * - 16
     - serious
     - At 8 lanes, step 1 of a row (blocks 8 to 15) uses words 0 and 1 that
       were read in step 0, so their last read lies 7 cycles before the step's
       last kernel row and read to write takes 35 cycles. The last block of a
       pass takes 38, because its lowest kernel rows are off the grid.
     - Each step reads both words it needs in every kernel-row cycle, with
       steps aligned to two state words (9 steps a row at 8 lanes), and kernel
       rows off the grid are taken first. The assertion times every step from
       its real last read.
     - RTL latency assertion on every step of every gain pass.
   * - 17
     - moderate
     - A histogram header with a consistent count other than 1,024 is legal
       under the plan, and the decoder, the ingest and the model can each
       handle it differently.
     - A histogram header whose count is not 1,024 is malformed and dropped to
       its tlast, and its buffer stays free.
     - Model test and the bench malformed run (a count of 512 with tlast on
       beat 512).

The reviewers found sound: the macro sizes and maps, the transposed kernel as
the gather, the port budgets, the SRAM read into a flop, the 16 x 8 multiply
over two stages, the radix-4 divider step, the pin counts against the edges,
the column clock pins meeting at mid-height, and the configuration hold-off
across the double buffer. IR drop and the SLVT share could not be judged from
the plan and are measured in the first full pass.

Review of the split columns
---------------------------

The floorplan change that splits each macro column around a middle channel
(see the floorplan document, Middle channel) was reviewed once its first
layouts had been judged at global route, and before the layout of the release
was built, by a reviewer who had no part in it and was given only the
requirements and the plan. The findings, with what was done:

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - The ingest belongs to no channel and the window region has no margin,
       so it cannot stand under the histogram pins (x = 103.0 to 177.9 um at
       a pitch of 0.576 um). About 100 input wires would cross S1 or S3 on M6
       near the north edge, and the macro grid's via arrays bar M5 and M7 from
       the middle 7.2 um of a macro.
     - The ingest joins the window channel's group, and the histogram pins
       stand at 0.288 um over the window channel (x = 105.5 to 142.9 um).
     - ``make check-floorplan``: the histogram stream lies over the window
       channel.
   * - 2
     - moderate
     - Through the channels the middle channel has rows, and every M9 strap
       has a stack on each of its rails in one line, with the trunk rows'
       extra stacks every 5 um. This is the cause that cut the gcell edges of
       the first form to 11 to 14 tracks.
     - The strap stacks of the middle channel's rails move along their rails
       by -2 to 2 um, rail by rail, and the rail-end and trunk-row copies
       there stagger too and keep 3 um from the columns. The global-route
       gate stops on any overflow.
     - Global route of both netlists (run record *Middle channel*).
   * - 3
     - moderate
     - The IR budget gives a stack 1 mV, but a trunk buffer draws 60 uA
       (2.4 mV in a 40 ohm stack) and an SRAM clock buffer 40 uA, and the
       model does not reproduce the 21.5 mV once read at ``u_hist_ram4``'s
       clock buffer.
     - The clock buffers have stacks of their own beside them since that
       reading. The budget stays an estimate, and sign-off's IR check is the
       measure.
     - Sign-off ir on the release layout.
   * - 4
     - moderate
     - The back-end document and the floorplan give two different macro
       supply connections (stripes every 27 rows at 4.3 mA against 8 and 6
       rows at 9.9 and 8.5 mA).
     - The back-end document now gives the floorplan's grid and currents,
       with V8 counted: 1.1 to 1.9 mV a macro.
     - Sign-off ir and grid.
   * - 5
     - moderate
     - No insertion-delay budget: the trunk is about 357 um from the pin to
       the east tap before the trees, against 380 ps at the slow corner.
     - None in the plan. The clock check measures the insertion delay on
       every layout.
     - ``make check-clock``.
   * - 6
     - moderate
     - The slice section counts 1,536 registers, which is the 8-lane figure.
       The check compares sites against the script's own table.
     - The count is 1,408 at 6 lanes. The check builds its list of intended
       registers from the names and bit indices, independently of the
       script, and holds each capture register to its pin's height.
     - ``make check-slices``.
   * - 7
     - moderate
     - The specification still says that the clock pins of a column meet
       within 0.5 um, that an ingest strip runs along the north edge and that
       the core needs only 170 um of height.
     - The specification's floorplan section describes the split columns and
       the middle channel, and the core height they need.
     - Review of the text.
   * - 8
     - minor
     - The outer field macros have their clock pins 42 um from the middle
       channel, and the plan names the trunk rows by the column clock pins'
       height, which no longer is one height.
     - The text names the inner field macros only, and the trunk height as
       midway between the lowest and the highest clock pin (y = 94.36 um).
       The east channel has a tap like the others.
     - ``make check-floorplan``, ``make check-clock``.
   * - 9
     - minor
     - The clock pin lies under ``u_hist_ram0``, which stands on the south
       edge, so the root buffer legalizes about 18 um east of it.
     - None. The pin's place is the requirements', and the wire is short.
     - ``make check-clock``.
   * - 10
     - minor
     - Figures that do not agree: 2,110 nets at column 4 include 22 driven
       from inside it, the middle channel holds 51 rows, not 52.
     - Corrected.
     - Review of the text.
   * - 11
     - minor
     - A pin on M6 or M7 can move 0.032 um in the track snap, not 0.024 um,
       and the floorplan check held the pin edges only.
     - Corrected. The check holds each stream's order, layers, pitch and
       place.
     - ``make check-floorplan``, seen to fail on the release 1.0 layout.
   * - 12
     - minor
     - The die is 1.489:1, only the core 1.5:1.
     - None. The requirements size the core.
     - ``make check-floorplan``.
   * - 13
     - minor
     - In a one-lane channel the lane's histogram column stands at the
       channel's centre in the middle channel, where the trunk's tap stands.
     - The columns now end at the lower edge of the middle channel, since a
       column across it also left global routing a track short.
     - ``make check-slices``, global route.

The reviewer found sound the macro area and utilization, the channel widths,
the pin groups' spans and layers, the M6 tracks over the macros and in the
middle channel, the mesh, rail and stack resistances, the scan stripes and
the skew budget.

Review of the macro clock gating
--------------------------------

The power plan of release 1.2 (specification, Macro clocks) gates each SRAM
macro's clock with its access enable, and the capture and configuration
registers with their load enables. It was reviewed after its first layouts
had been judged at global route, and before the release layout was built, by
a reviewer who had no part in it and was given the requirements, the plan,
the RTL change and the layout scripts. The findings, with what was done:

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - The gate's clock comes from two levels above the nearest register's
       leaf, so its latch closes two tree-buffer delays before the launching
       registers are clocked. The enable paths mix registers from the north
       strip and the middle channel.
     - Kept, since the macros were already the latest sinks. The gating
       checks are timed at both corners in every mode.
     - Sign-off's timing (gating slack), the run record of release 1.2.
   * - 2
     - serious
     - One ICGx5 stands in for two buffer stages, and the macros were already
       the latest sinks (337.0 ps of 380, skew 44.8 of 60 ps at the slow
       corner in release 1.1).
     - The macro-pin arrivals and the skew over gated and ungated sinks are
       measured at every corner on the final layout.
     - ``make check-clock``.
   * - 3
     - moderate
     - The parent-driver test matched any buffer, so a gate could hang on a
       trunk tap or delay buffer with its rule and dont-touch.
     - The clock tree stage stops if a gate would hang on a trunk net.
     - The stage's own error.
   * - 4
     - serious
     - A mutant that holds a gate's enable high changes no function, so no
       bench run catches it, and it would lose the power goal.
     - A test of its own binds counters into the workload run and fails on
       any macro clock edge with ``ce``, reset and ``scan_en`` low, or any
       access without an edge. It was seen to fail with one gate's enable
       forced high and forced low.
     - ``make power-counts``. Sign-off's mutant check replaces such mutants
       by proof, as it states.
   * - 5
     - moderate
     - With gated clocks the models no longer turn read data unknown after
       an idle cycle, so a late use of read data shows in no simulation, and
       the Memories text was stale.
     - The specification states that read data holds and is used only in the
       cycle after its read.
     - Not covered by a test. Listed as a weakness.
   * - 6
     - moderate
     - The models arm their write-order checks after three edges with ``ce``
       low, which now come only from reset. A minimum reset gives four.
     - Stated in the specification.
     - The bench's reset runs (``reset_hist``, ``reset_streams``). No check
       fails a run that never armed, since the locked models are unchanged.
   * - 7
     - moderate
     - The phase table said streaming overlaps passes, left out scan shift
       and reset, missed the histogram words read twice at step boundaries,
       and the shadow registers load on every applied beat.
     - Corrected in the specification.
     - ``make power-counts`` with ``schedule_counts.py``, which derives every
       macro's accesses from the schedule and matches the simulation.
   * - 8
     - minor
     - Case analysis holds ``scan_en`` in both modes, so no path from it to
       the gates' test pins is timed, now 16 more gates across the die.
     - Left as in release 1.0 and 1.1. Since release 1.3 the shift mode
       leaves ``scan_en`` free and times it to every ``SE`` pin.
     - Sign-off's shift mode, ``make scan-enable-tree``.
   * - 9
     - moderate
     - The power saving was not derived, and whether sign-off takes the
       gated clock's activity was not confirmed.
     - The power section of the back-end notes derives it from the counts,
       and sign-off's power report is read against it.
     - Sign-off's power check, ``make power-counts``.
   * - 10
     - moderate
     - No proof that the gated registers equal their old enable
       multiplexers.
     - The bench, four-state run and netlist equivalence chain pass on the
       gated RTL. A sequential check of the gated against the ungated RTL was
       not run.
     - Not covered in full. Listed as a weakness.
   * - 11
     - minor
     - The design review, verification notes and floorplan document had no
       record of the change, nor of the stacks beside the gates or the IR
       effect.
     - Added to those documents with the release 1.2 figures.
     - This section, the back-end notes and the run record.

Review of the 1.6 GHz plan
--------------------------

The plan for the 625.0 ps grade (specification, Pipeline, and the back-end
notes, Speed grade of 625 ps) was reviewed before the release layout was
built, by a reviewer who had no part in it and was given the requirements,
the analysis of the release 1.2 layout at the new clock, the RTL change in
the zone updater with its unit bench, and the clock tree and synthesis
changes. The reviewer ran the unit bench, the locked bench and the
four-state run, and no layout. The findings, with what was done:

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - medium
     - The unit bench's wait of one cycle before each zone, added so that
       the configuration is held ahead of the zone, meant that no zone came
       in the first cycle after a reset (6 such zones in the old bench, 0 in
       the new one).
     - The bench gives the next zone's configuration during reset and no
       longer waits. A probe counted 6 zones in the first cycle after a
       reset again.
     - ``make unit``.
   * - 2
     - medium
     - The operand multiplexer is still in the filter multiplier's cycle. In
       run B the flow read +8.7 ps from ``step_q`` to ``filter_product_q``,
       below the ECO stage's 10 ps target.
     - Kept. Sign-off reads +10.4 ps on that path in run B. The worst path
       at sign-off is the ``field_tready`` port at +7.9 ps, whose budget is
       fixed, and which no updater change would move.
     - Sign-off's slack check. The run record of the speed grade.
   * - 3
     - medium
     - Run B was judged by the flow's figures only, and the pending list
       still gave the release 1.2 layout's -69.6 ps. IR, hold at the SRAM
       pins and power at 625 ps were not yet measured.
     - Sign-off's slack, power, IR and clock checks were run on run B, and
       the pending row was renewed with each later figure until release.
     - The run record of the speed grade, ``signoff/pending``.
   * - 4
     - low
     - The specification said every port meets a flop through at most one
       multiplexer, which the tables contradict, and gave the room inside
       the block without the setup time, uncertainty and clock offset.
     - The statement is replaced by the budgets' room less those terms, and
       ``make port-timing`` gives each port group's slack.
     - ``make port-timing`` in the release record.
   * - 5
     - low
     - The updater's read window for ``active`` was given as "to the end of
       the update", which overlaps the next zone's window.
     - It is given as the cycle before ``gather_valid`` to the third cycle
       after it.
     - Finding 6.
   * - 6
     - low
     - Nothing checks that ``active`` holds through that window, so a later
       sequencer change could break the updater silently.
     - An assertion in the updater checks it. It fails on the old unit
       bench and on a forced miss in the locked bench, and passes the 12
       locked runs.
     - The unit bench and every locked run.
   * - 7
     - low
     - The interface document, the verification notes, the integration
       guide and the README still gave 709.2 ps.
     - Each now gives 625.0 ps, and the README gives both grades.
     - Read at release.
   * - 8
     - low
     - The back-end notes' text counted four groups at a macro and nine
       through a port, and called every wire short.
     - Corrected to five and eight, with the wire delays of the channel
       crossings.
     - None.
   * - 9
     - low
     - The tap balance's comment promised taps within half a buffer of the
       target, while a delayed tap can overshoot it (run B's tap means spread
       11.9 ps).
     - The comment now says so. The skew over all sinks is measured on every
       final layout.
     - ``make check-clock``.

Review of the spare plan and the metal-only method
--------------------------------------------------

The spare plan (floorplan, *Spare cells*) and the method of a metal-only
change (back-end notes, *Metal-only changes*) were reviewed before the base
layout was built, by a reviewer who had no part in them. The reviewer read
the documents, ``flow/spares.tcl``, ``flow/cts.tcl`` and ``flow/chains.tcl``,
and measured distances on a placed trial layout of the first plan (90 modules
of 20 cells). No layout, timing or sign-off was run for the review. The
findings, most severe first, with what was done:

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - finding
     - what was done
     - covered by
   * - 1
     - high
     - The method had no timing step, and a change that reaches the lanes
       from the decoder lands on paths with no slack left. A metal-only change
       can't resize a cell.
     - The patch stage times the patch at both corners on extracted wires,
       and the whole sign-off runs on the changed layout. The level ceiling's
       select was placed where the stage has slack, on the state macros'
       write data (specification, *Pipeline*), and not after the updaters'
       ``new_level_q``, which had 48 ps.
     - The patch stage's report. Sign-off's slack check.
   * - 2
     - high
     - The stock was sized by the distance to one cell of each type, not by
       how many cells a change needs nearby. Most types had one cell a
       module.
     - The plan has 144 modules of 20 gates (2,880 gates, four ``AO22`` a
       module) where the first had 90 modules of 15. The window channel,
       which holds the decoder and the state macros' write data, holds 720
       spare gates. No AOI or OAI cells with two pairs, NAND3 or NOR3 were
       added, because the netlist has few of them.
     - The patch stage's count of spares used and left.
   * - 3
     - high
     - The ceiling's 10 bits would run from the decoder to six lanes across
       the columns, with one weak buffer a module to drive them.
     - The select on the state macros' write data keeps ``level_max`` in
       the window channel, where the decoder and the write pins of S0 and S1
       stand.
     - The patch stage's distances.
   * - 4
     - high
     - Nothing proves that the rebuilt base is the base that was signed off.
     - The base's final DEF is rebuilt by the base commit's own flow, and its
       SHA-256 is recorded and checked by the build before the patch stage
       reads it. The release run rebuilds it from a fresh clone.
     - The build. The release record.
   * - 5
     - high
     - Only the strap layers were held, and the router moves the wires of
       nets that the change does not touch.
     - Kept as the method: sign-off's ``frozen`` check holds the base layers,
       pins and outline and the strap layers (M8 and M9 with their vias). The
       patch stage reports the layers whose wires changed and the nets that
       were rerouted, and every net is timed again at sign-off. Holding other
       nets by making them special wires was not adopted.
     - Sign-off's ``frozen`` check. The patch stage's report.
   * - 6
     - medium-high
     - "The ECO stage" in the method was the repair stage, which adds and
       resizes cells and swaps thresholds.
     - The metal-only change has a stage of its own, which starts from the
       base's final database and runs no repair, swap or fill.
     - The stage's own count of cells added, removed, moved and resized.
   * - 7
     - medium-high
     - How an existing net is cut, what happens to gates left without loads,
       and how the flops' polarity is proven were open.
     - The patch names its cut points and taps as base nets, reads each
       tap's polarity from the base netlist, and leaves no gate of the base
       without loads. Sign-off's equivalence check against the new RTL's
       netlist proves the result.
     - Sign-off's ``equiv`` and ``rtl`` checks.
   * - 8
     - medium
     - The document claimed modules over the columns, where the middle
       channel has no rows, and a distance that the script does not check.
     - The plan has no modules in the middle channel, and the document gives
       the script's own figure (21.2 um), measured on sampled row sites. It
       is a figure, not a check.
     - None.
   * - 9
     - medium
     - The spare flops steer the clock tree: they counted as the reference
       registers of nine SRAM clock gates and in the tap means.
     - Neither counts them now. The modules are placed fixed before global
       placement, and the tree's skew is measured with the spare flops as
       sinks (``make check-clock``).
     - ``make check-clock``.
   * - 10
     - medium
     - No hold plan for the new paths, with no delay cells to add.
     - The patch stage times hold at the fast corner, and sign-off's slack
       check holds both modes.
     - Sign-off's slack check.
   * - 11
     - medium
     - Flops with only ``QN`` cost inverters, and a register-named net may
       carry either polarity.
     - The patch reads each tap's polarity from the base netlist and may take
       either polarity of a base net. The equivalence check proves the
       polarity of the new registers.
     - Sign-off's ``equiv`` check.
   * - 12
     - medium
     - One tie cell drove 21 pins, there is no tie-high, and nothing said what
       becomes of a tie whose loads are all taken.
     - Three tie cells a module, at most 18 pins each. A constant 1 costs a
       spare inverter. An emptied tie is left in place, driving nothing, and
       sign-off's structure check reads the base and the changed layout.
     - Sign-off's ``structure`` and ``electrical`` checks.
   * - 13
     - medium-low
     - The spare flops were not kept from repair, and one was resized.
     - The clock tree stage marks every spare flop as kept once the tree
       stands.
     - The patch stage's count of resized cells.
   * - 14
     - medium
     - The method named router DRC and the frozen check alone.
     - The changed layout runs the whole sign-off and every own check of
       ``make signoff``, and the hand-off views are written from it.
     - ``make signoff``.
   * - 15
     - low-medium
     - The chain lengths in the floorplan were out of date, and the spares'
       scan and structure checks had not been run.
     - The floorplan gives the new lengths (873 or 874 flops). The base's
       sign-off ran them. A spare flop captures 0, and the faults of the spare
       gates can't be tested.
     - ``make check-floorplan``, ``make scan-shift``.
   * - 16
     - low-medium
     - The modules were dropped among the logic after global placement.
     - They are placed legal and fixed before global placement (runs record,
       *Base with spare cells*, run D).
     - None.
   * - 17
     - low
     - SLVT spare gates raise the SLVT share and leakage.
     - Kept. The base's SLVT share is measured by ``make check-vt``.
     - ``make check-vt``.

Review of the compact derivative
--------------------------------

The plan of release 1.5's derivative (floorplan, *Compact derivative*) was
reviewed after its first placements and before any detailed routing, by a
reviewer who had no part in it and was given only the requirements and the
floorplan document. The reviewer worked the lane slices in the narrowest lane
channel, the hold buffers at the histogram pins, the M6 tracks over the
busiest column, the drop at the higher density, the clock trunk and the pins
per edge length through the plan, and checked its arithmetic. The findings,
most severe first:

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - what was done
     - covered by
   * - 1
     - serious
     - Region margins of 1 um can't hold the capture registers: a ``DFFHQNx1``
       is 1.08 um wide and its scan flop wider, so in the 128 rows beside each
       histogram macro's read pins the crossbar, the write bus and the hold
       buffers have no margin left.
     - The margin is the block's 2 um on the side that a column's pins face,
       and none on the back of a column, where no pin stands. Each lane
       channel has one of each, so the lane regions keep their width.
     - Runs record of the derivative, run 5; ``make compact-check-slices``.
   * - 2
     - serious
     - The outline is 1.358:1 at 70%, where the requirements ask for 1.5:1 at
       63%, and ``make check-floorplan`` holds those.
     - The derivative's outline is release 1.5's own target: at least 70% at
       683 rows, the widest such core, and a die goal of 48,063 um2 in its
       sign-off configuration. The check holds the derivative to these, and
       the block to 1.5:1 and 63%. The README lists the aspect as a departure
       from the block's outline target.
     - ``make compact-check-floorplan``; sign-off goal ``die_area_um2``.
   * - 3
     - moderate
     - The lane regions fill 74 to 76%, above the target density of 0.7.
     - The placer raises the target density of those regions to 0.77 by
       itself, which the plan now says.
     - Global placement log of each run.
   * - 4
     - moderate
     - The plan compares the drop with the whole 2% although the requirements
       share the drop between the levels of a hierarchy.
     - The 2% is the block's share as the specification's limits give it
       (``ir_drop_pct``); the plan says so.
     - Sign-off's ir check of the derivative.
   * - 5
     - minor
     - The estimate of the drop took a bump count in proportion to area and a
       starting drop found nowhere in the plan.
     - The plan counts the bumps that the derivative's die holds and starts
       from release 1.4's measured 6.88 mV.
     - Sign-off's ir check of the derivative.
   * - 6
     - minor
     - The spare rule, one column for each 16 um of channel width, gives 120
       modules, not 108.
     - The rule counts the width of a channel's rows between the halos, which
       gives the 108 that the flow placed. The plan says so.
     - Global placement log.
   * - 7
     - minor
     - The south edge holds 35 pins, not 33.
     - Corrected.
     - ``make compact-check-floorplan`` (pin edges).
   * - 8
     - minor
     - The outline rule was stated the wrong way round: the fewest sites.
     - The most whole sites that still give at least 70%.
     - ``make compact-check-floorplan``, which also checks that one more site
       drops below 70%.
   * - 9
     - minor
     - The trunk's branch buffers at the die's middle would stand in the
       mouth of column 4, where no rows are.
     - The clock tree stage puts them 2 um either side of the middle of the
       channel nearest the die's middle, the window channel, which the plan
       now says.
     - Clock tree log.

The reviewer found sound: the lane columns between the straps, the histogram
inputs' hold buffers in the window region, the field macros' hold buffers in
the east region, the M6 supply over column 4, the clock trunk's length, the
pin pitches on every edge, and the outline's and channels' arithmetic.
