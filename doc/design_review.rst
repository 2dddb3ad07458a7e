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
