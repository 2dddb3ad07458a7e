Verification
============

The zone optimizer is verified at its ports by one self-checking testbench,
``tb/zone_optimizer_tb.sv``. It was written from the interface document and
the specification alone. It replays the cases that the reference model writes
into ``tests/cases/`` and compares every beat of both output streams with the
model's. The same testbench is the one that sign-off builds and runs, so it
keeps to sign-off's rules: one instance of ``zone_optimizer`` named ``dut``
with no parameter override, no access below the ports, and no file written.

Running the testbench
---------------------

Run these from the repository root:

=====================  ===================================================================
command                what it does
=====================  ===================================================================
``make bench``         builds the testbench on the RTL as sign-off does and runs every run
                       listed in ``design.json``
``make bench-lanes``   the same runs at 4, 5, 7, 8 and 10 lanes
``make four-state``    the four-state reset run
=====================  ===================================================================

Sign-off builds and runs the same testbench with::

    signoff run signoff/zone_optimizer.toml --only design,bench

Builds and logs go to ``build/bench/``, one log a run. A run passes when its
program exits without error and prints ``BENCH PASS`` and no ``BENCH FAIL``. The simulator command lines are kept in
``tools/sim.mk``, and the targets in ``tb/bench.mk``.

To repeat one run by hand, give the program its plusargs and the clock
period::

    build/bench/rtl/bench +test=reset_hist +seed=9 +period_ns=0.625

``+cases=FOLDER`` reads the cases from another folder than ``tests/cases``.

Cases
-----

Each run replays one case folder of ``tests/cases/``, whose files and formats
are described in the README there. The testbench holds up to 16,384 input
beats, 4,096 level beats and 8,192 field beats. It fails at once on a case
that is larger, has no counts, or whose level and field streams hold
different numbers of frames.

How a run works
---------------

The clock period comes from ``+period_ns``, which sign-off sets to 0.625.
The testbench changes its inputs a quarter period after each rising edge and
samples the outputs at the falling edge, so a beat transfers at a rising edge
where both ``tvalid`` and ``tready`` were high in that sample.

Every run checks the following:

* Every level and field beat matches the next expected beat, in its 64 data
  bits and its ``tlast``. A mismatch prints ``BENCH FAIL`` with the stream,
  the beat index, the expected and the received value, and raises
  ``$error``.
* No beat arrives beyond the expected ones. After the last expected beat the
  testbench keeps both ``tready`` high for 2,000 cycles plus 1.1 times the
  span from the last input beat to the last output beat, which is longer than
  the block needs for another frame.
* An output beat that was offered and not taken stays offered, with the same
  data and ``tlast``, until it is taken.
* Every input beat of the case is accepted.
* Reset behaves as described below.
* Every write into a histogram, error or field macro keeps the write order
  of the specification, as described under Macro models below.
* A watchdog fails the run after 300,000 cycles without a transfer on any
  stream, which is more than the specification's frame limit, or after
  3,000,000 cycles in all.

Handshakes are drawn from a xorshift generator seeded by ``+seed``, so a run
repeats exactly in every simulator. Outside the workload run, ``hist_tvalid``
is raised in three cycles of four while the input stream is free, and once
raised it is held until the beat is taken. While ``hist_tvalid`` is low, the
data and ``tlast`` inputs carry random values. Each ``tready`` is drawn in
one of these modes:

===============  =================================================================
mode             ``tready``
===============  =================================================================
always           always high
random           high in five cycles of eight
long stalls      high in seven cycles of eight, with stalls of 100 to 2,099
                 cycles started at random (one chance in 64 each cycle), and one
                 stall of 60,000 cycles in the middle of the first frame
held             always low
===============  =================================================================

Reset
~~~~~

``rst_n`` starts high and falls a quarter period into the run. Every
reset holds ``rst_n`` low for 4 cycles, the specification's minimum. The
internal reset follows at the first rising edge after ``rst_n`` falls, so a
transfer at that edge is still a normal transfer and is checked as such.
From the second edge while ``rst_n`` is low, through the two synchronizer
edges after it rises, the testbench offers ``hist_tvalid`` and both
``tready`` high, and fails the run if any transfer completes.

After every reset, the power-on one included, the testbench offers the first
beat of its case in the first cycle after reset ends. ``hist_tready`` must be
high then and the beat is taken. A reset also restarts the case from its
first beat, and the next beat on each output must be the first beat of the
case's first frame.

Macro models
~~~~~~~~~~~~

Sign-off simulates the 16 macros with the models in ``tb/models/`` in the RTL,
gate-level and mutant runs alike, so the models check what the block writes
into them. Each model finds its bank from its instance name and holds every
write to the write order given in the specification (Pass schedule, Write
order, and Histogram buffers):

=============  ====================================================================
banks          a write is accepted at
=============  ====================================================================
H0 to H7       address 0, or the address after that of the bank's previous write
S2, S3         address 0, or the previous write's address or the next one, never
               at 128 to 255
F0 to F3       address 0, or the previous write's address or the next one
=============  ====================================================================

The first write that a model checks, and the first write after a read of the
bank, must be at address 0. S0 and S1 are not checked. A write out of order
prints ``BENCH FAIL`` with the macro's instance and the addresses, raises
``$error`` and ends the run.

The macro pins are undefined until reset has acted, which matters in the
gate-level runs from random starts and from all ones. A model therefore checks
nothing until it has seen its macro disabled at three rising edges in a row.
The specification keeps every macro disabled for at least four edges of each
reset. The scan shift simulation gives the models ``+scan_shift``, and they
then check no write order, because the chains' contents drive the macro pins
during shift and no pass schedule applies. Sign-off's runs never give it.

Runs
----

The runs are listed, with their plusargs, in ``design.json``. Every run
compares the field stream with the model's backlight and gain of the levels
that the same frame streams, which covers finding 1 of the design review.
Every run also carries the RTL's latency assertion in the iteration
sequencer, which covers findings 2 and 16, and the zone updater's assertion
that ``active`` holds from the cycle before ``gather_valid`` to the third
cycle after it (review of the 1.6 GHz plan, finding 6). That assertion failed
on a forced miss in the locked bench and on the zone updater's unit bench of
release 1.2, which changed ``active`` with ``gather_valid``. The unit bench
now gives each zone's configuration from the cycle before it, during reset
too.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 38 10

   * - run
     - case
     - handshakes
     - checks beyond the common ones
     - findings
   * - ``+test=workload``
     - workload
     - input valid and both ``tready`` always high
     - A 12-iteration frame, a configuration setting 1 iteration and a second
       frame. Prints both figures, holds the first frame to its limit and holds
       both figures to the schedule (see below).
     - 1
   * - ``+test=level_stall +seed=2``
     - backpressure
     - level long stalls, field always
     - The field stream goes on while the level stream stalls.
     -
   * - ``+test=field_stall +seed=3``
     - backpressure
     - field long stalls, level always
     - The level stream goes on while the field stream stalls.
     -
   * - ``+test=config_change +seed=4``
     - config_change
     - random
     - A configuration before each of the first three frames, then
       ``level_max`` at 300 for the fourth frame and 180 for the fifth.
     -
   * - ``+test=config_first +seed=5``
     - config_first
     - random
     - A configuration with ``level_init`` 300 between reset and the first
       frame, and ``level_max`` 280 below it.
     - 7
   * - ``+test=malformed +seed=6``
     - malformed
     - random
     - Bad packets of every kind around two good frames, among them whole
       frames behind a wrong sync word and an unknown type.
     - 6, 17
   * - ``+test=iterations +seed=7``
     - iterations
     - random
     - Iterations written as 0, then as 15.
     - 8
   * - ``+test=extremes +seed=8``
     - extremes
     - random
     - Zero backlight, the gain cap, clip energy and levels at their limits,
       then a frame with ``level_max`` at 0.
     - 12
   * - ``+test=reset_hist +seed=9``
     - short
     - random
     - Reset in the middle of the histogram packet, then the case from its
       start.
     - 6, 9
   * - ``+test=reset_streams +seed=10``
     - short
     - random, one output held at a time
     - Reset in level beat 204 with the field held, reset in field beat 512
       with the level held, then the whole case.
     - 6, 9
   * - ``+test=random +seed=11``
     - random
     - random
     - Two frames of random histograms and registers.
     -
   * - ``+test=kernels +seed=12``
     - kernels
     - random
     - Every bit of every weight in the backlight, and negative error sums
       under every tap of every lane in the update pass.
     -

Level ceiling
~~~~~~~~~~~~~

The ceiling's cases, like its RTL, model and unit bench, are release 1.4's
ECO: ``eco/model.patch`` changes the case writer, and ``make eco-source``
writes the cases in the copy ``build/eco/source``, where the ECO's sign-off
configuration reads them. The base's cases in ``tests/cases`` are release
1.3's. The ceiling (``level_max``, interface document, Registers) was added to
the cases of three runs, whose stimulus up to the new packets is unchanged. Their
expected output changed only in the frames whose configuration carries a
ceiling below 1,023. Every other run, and every frame before the first
``level_max`` write, streams exactly what it streamed before the register
existed.

==================  ==================================================================
run                 what changed in the expected output, and why
==================  ==================================================================
``config_change``   Two frames were added. A packet after the third frame sets
                    ``level_max`` to 300, below the levels that the scene reaches,
                    and one after the fourth frame lowers it to 180. The second
                    packet arrives while the fourth frame runs, so it must wait
                    for the fifth frame's start, and the fifth frame starts with
                    stored levels above its ceiling. The first three frames are
                    unchanged.
``config_first``    A second packet before the frame sets ``level_max`` to 280,
                    below ``level_init`` (300). The frame's output changed,
                    because its update stores levels no higher than 280, while the
                    initialization still writes 300.
``extremes``        A fifth frame was added, whose packet writes ``level_max`` as
                    0xFC00. That stores 0, so every level streams as 0, every
                    backlight as 0 and every gain as 4,095. The first four frames
                    are unchanged.
==================  ==================================================================

Each ``level_max`` write carries data bits above bit 9. The case generator
checks that each ceiling changes the streams, that the fourth frame of
``config_change`` would stream differently with the fifth frame's ceiling,
and that a block that limited the stored levels when the first gain pass or
an update read them, or that limited the initialization, would stream
differently (tests/cases README, Cases).

The ``malformed`` case also wrote 0xFFFF to 0x5E as an unmapped address. That
probe now writes 0x5F, the first address above the register map, and the
generator fails if any of its probe addresses is in the map or if none lies
just above the last register. The stimulus differs from the earlier one in
that address byte alone, and the expected output is unchanged.

To see that the runs catch a faulty ceiling, the bench was built on copies of
the RTL with one fault each, and every fault failed at least one run:

========================================================  ==============================================
fault                                                     runs that failed
========================================================  ==============================================
no minimum (condition held at 0)                          config_change, config_first, extremes
minimum always taken (condition held at 1), or inverted   all 12
minimum also on the ``level_init`` write                  config_first
minimum on the levels that the window reads               config_change, config_first
minimum on the old level handed to the updater            config_change, config_first
ceiling taken from the shadow register                    config_change, extremes
address decoded as 0x5F, or 0x5E not decoded              config_change, config_first, extremes
data bits 10:1 taken                                      config_change, config_first, extremes
reset value 511                                           7 runs, among them workload
bit 3 of the selected ceiling held at 0                   config_change, config_first
comparison against ``level_max`` with bit 4 set           config_change
========================================================  ==============================================

The same runs passed with the minimum taken in the updater instead, on
``new_level``, which is where the arithmetic places it (specification,
Pipeline, Level ceiling).

That the block at the ceiling's reset value behaves exactly as release 1.3
was also proved. With the decode of 0x5E removed from a copy of the RTL, so
that ``level_max`` can only hold its reset value, ``make equiv`` proved the
synthesized netlist of release 1.3 equal to that copy in 44 s (``make equiv
NETLIST=FILE RTL_FILES=FILES``). With the copy's reset value set to 1,022 the
same proof found no relation between the registers and failed.

Throughput figures
~~~~~~~~~~~~~~~~~~

The workload run prints two figures:

``FIGURE frame_cycles``
   The cycles from the rising edge at which the first histogram frame's
   header transfers to the rising edge of that frame's last output beat, on
   whichever stream ends later. The run fails if this is above 282,000
   cycles, the specification's limit of 200 us.

``FIGURE iteration_cycles``
   ``(frame_cycles of frame 1 - frame_cycles of frame 2) / 11``, rounded
   down. Frame 2 runs 1 iteration and is timed the same way. To give it the
   same start as frame 1, the testbench holds frame 2's header back until
   frame 1's last output beat has been taken, so both frames start on an idle
   block with an empty input buffer. The configuration packet between them is
   sent at once. Note that frame 1 also carries the 256-cycle initialization
   after reset, so the figure is about 23 cycles above the cost of one
   iteration.

The run fails unless the two figures are exactly one of the pairs in the
table of lane counts under Results. The testbench cannot see ``LANES``, so it
accepts the pair of any lane count, but a pass or a drain that takes a single
cycle longer than the RTL's schedule fails the run. When you change the
pipeline latencies or the pass schedule, measure the figures again at every
lane count and update the table here and in the testbench.

Other lane counts
~~~~~~~~~~~~~~~~~

The sign-off testbench may not override parameters, so ``make bench-lanes``
builds it around a copy of the top in which the module is renamed
``zone_optimizer_core``. The wrapper ``tests/lanes/zone_optimizer_lanes.sv``
stands in as ``zone_optimizer`` and sets ``LANES`` from the define
``ZONE_LANES``. The testbench and the cases are the same at every lane count,
because the outputs do not depend on ``LANES``.

Four-state run
~~~~~~~~~~~~~~

``tests/four_state/four_state_tb.sv`` starts the block with every register
unknown, holds ``rst_n`` low for 4 cycles, then sends a configuration packet
and the header and first 16 beats of a histogram frame, and watches 300 idle
cycles. While the block is in reset, ``hist_tready``, ``level_tvalid`` and
``field_tvalid`` must be low. From the end of reset, none of ``hist_tready``,
``level_tvalid``, ``level_tlast``, ``field_tvalid`` and ``field_tlast`` may be
unknown. This covers finding 5 together with sign-off's gate-level runs from
random starts.

Results
-------

Sign-off's bench check passed all 12 runs on the RTL at 6 lanes, in 4.7 s and
4.8 s of processor time together in two sign-off runs. The table gives, for
the first of them, the cycle at which the last expected beat passed, the
cycles of the whole run with its drain, and the processor time of each run.
With the level ceiling the bench check passed again (47 s for the check,
build included). The rows of ``config_change``, ``config_first`` and
``extremes`` were measured then. On that machine the workload run took
0.67 s, so compare the processor times within one measurement only.

====================  ==============  ==============  ================  ==============
run                   last beat at    cycles in all   frames            processor time
====================  ==============  ==============  ================  ==============
workload              80,268          92,351          2                 0.47 s
level_stall           120,394         229,808         2                 0.97 s
field_stall           137,725         259,000         2                 0.77 s
config_change         72,137          106,058         5                 0.64 s
config_first          11,440          24,465          1                 0.11 s
malformed             28,228          50,418          2                 0.21 s
iterations            80,917          168,805         2                 0.63 s
extremes              55,978          77,993          5                 0.39 s
reset_hist            12,121          25,146          1, cut once       0.13 s
reset_streams         32,226          45,328          1, cut twice      0.23 s
random                21,203          43,398          2                 0.33 s
kernels               21,265          43,609          2                 0.21 s
====================  ==============  ==============  ================  ==============

``make bench-lanes`` passed every run at each lane count. The workload figures,
which the workload run holds the block to, are:

=======  ==============  ==================
LANES    frame_cycles    iteration_cycles
=======  ==============  ==================
4, 5     92,447          7,233
6        70,047          5,441
7        64,447          4,993
8 to 10  53,247          4,097
=======  ==============  ==================

9 lanes was not built. It has the pass schedule of 8 and 10 lanes.

Coverage
~~~~~~~~

Sign-off's coverage check over the 12 runs reached 99.6% of the RTL's lines
(1,103 of 1,107) and 99.2% of its branches (388 of 391), with no exclusion.
Every line and branch of the level ceiling is reached. The three branches
not reached are the ``default`` state code of ``config_decoder``, which no
input leads to, the clamp at 1,023 in ``zone_updater`` of a step that fits in
11 bits (``stepped > 1023``), which no case reaches, and the case of the
level streamer's skid buffer with three entries in ``head_entry``. The RTL
of release 1.3 gives 1,095 of 1,099 lines and 385 of 388 branches with the
same three misses, in the same sign-off version.

Mutants
~~~~~~~

At 6 lanes sign-off's mutant check draws 30 mutants over all modules and 20
more in control logic. It simulates every mutant on one flat netlist that
Yosys reads from the RTL without assertions, together with the macro models
and the testbench. The RTL's assertions therefore take no part in the mutant
runs, and a mutant is caught only at the ports or at a macro's pins, where the
macro models check the write order. The mutants that survived earlier cases
have these tests, each of which fails with its mutant switched on:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - mutant
     - change that reaches an output or a macro
     - failure
   * - ``pass_last_event`` compare of the update pass, bit 1 inverted
     - The update pass drains 28 cycles instead of 15, so every iteration
       takes 13 cycles more.
     - workload: ``frame_cycles 70203 and iteration_cycles 5454 are the
       figures of no lane count``
   * - ``weight[3]`` bit 5 in the gain and closing row select, stuck at 0
     - A kernel with bit 5 set in ``weight[3]`` and a backlight below
       saturation.
     - kernels: ``field beat 1031: expected 000001932000016b2, got
       000001991000016b2``
   * - Sign term of tap 5 in lane 0 for weight bit 5, stuck at 1
     - A negative error sum in column ``c + 2`` of a zone ``c`` of lane 0,
       under a weight with bit 5 set.
     - kernels: ``field beat 0: expected 00fff35110fff2e31, got
       00fff38900fff3091``
   * - ``histogram_header`` decode, sync and type terms stuck at 1
     - A whole frame with count 1,024 behind a wrong sync word or type
       ``8'h03``.
     - malformed: ``level beat 0: expected 001e401e601ea01f1, got
       001f401fd0206020a``
   * - The constant of the reset loop of ``chain_valid`` in
       ``iteration_sequencer``, bit 0 inverted
     - At reset and at the end of a pass ``chain_valid[3]`` takes
       ``chain_valid[2]`` instead of 0, so the pass's last step stays in the
       chain. The next
       gain or closing pass then writes that step's word once, early, with
       stale data, at S2 address 127 or at F0 to F3 address 255. The pass
       rewrites the word before anything reads it.
     - workload: ``BENCH FAIL zone_optimizer_tb.dut.u_state_ram2.u_macro:
       write at address 127 is the first since reset or a read, but every
       gain pass starts at address 0``
   * - Bit 1 of the address of ``u_hist_ram4`` in ``zone_optimizer``,
       inverted at every access
     - Buffer B's bank 0 stores each word at its address with bit 1
       inverted and reads it back from there, so no output changes. Before
       the write order was checked, sign-off set this mutant aside by its
       rule for RAM pins.
     - random: ``BENCH FAIL zone_optimizer_tb.dut.u_hist_ram4.u_macro:
       write at address 2 is the first since reset or a read, but every
       frame starts at address 0``

The figures below come from the mutant check run with these tests on commit
``9652a3e``, with the write-order checks of the macro models added in the
working tree, in an output folder of its own::

    signoff run signoff/zone_optimizer.toml --only mutants -j 4 --out OUT

    PASS  mutants      2 of 2 items passed, 394 s
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

It caught 29 of 30 over all modules (bar 26) and 19 of 20 in control logic
(bar 14), against 29 and 18 in the release run, where one of the 29 had been
drawn in place of the ``u_hist_ram4`` mutant. This time no mutant was set
aside. The
``chain_valid`` mutant was stopped by the config_first run, with ``BENCH FAIL
zone_optimizer_tb.dut.u_field_ram1.u_macro: write at address 255 is the first
since reset or a read, but every closing pass starts at address 0``, and the
``u_hist_ram4`` mutant by the random run, with the line in the table.

With the level ceiling, the check ran again with the design, bench and
coverage checks::

    signoff run signoff/zone_optimizer.toml --only design,bench,mutants,coverage -j 4 --out OUT

    PASS  mutants      2 of 2 items passed, 276 s
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The mutant set aside is the enable of ``u_field_ram0``'s clock gate stuck at
1, and the run notes 11 mutants set aside by rule and drawn again. The
survivors are the two below. No mutant was drawn in the ceiling's logic, so
the faults in the table under Level ceiling stand in for them.

Two mutants survive, and neither has a test. Neither changes an output or a
macro pin. With each of them switched on in sign-off's mutant bench, every
access of all 16 macros (time, write enable, address and write data) in all 12
runs was the same as without it. No check at the ports or in a macro model can
therefore catch them, and an assertion in the RTL would be left out of the
mutant runs. They are:

* ``capture_valid_q`` stuck at 1 in ``histogram_crossbar``. The flag only
  stops a staging register from being loaded in a cycle without a read. Slot
  ``k`` of a step is loaded at the end of the step's cycle ``k + 3``, and the
  lanes take the previous step's histograms at the end of cycle 3. Slot 0 is
  read in every step, so an extra load of slot 1 or above always comes after
  the lanes have taken it, and a slot that the step does not read serves only
  lanes that are idle in that step.
* ``gather_valid`` inverted as the load enable of ``level_q`` in lane 3's
  ``zone_updater``. ``level_q`` is read two and three cycles after
  ``gather_valid``, and the updater's level input changes only one cycle
  after ``distribute``, which comes one cycle before ``gather_valid`` and
  every 7 cycles. The mutant therefore loads the same level a cycle later.

Other checks
~~~~~~~~~~~~

The four-state run passed. Sign-off's gate-level check passed in the third
whole sign-off run, at 6 lanes. Every run of the testbench passed on the
synthesized and on the final netlist, from three random starts and from all
ones. With the write-order checks in the macro models, the gate-level bench
was rebuilt with sign-off's command lines on the synthesized and final
netlists of the release run, and all 12 runs passed on both, from three
random starts and from all ones. In those runs every histogram, error and
field model began checking at the third or fourth rising edge. Sign-off's own
gate-level check has not yet run with these models.

Each check was seen to fail on a bad input. A scratch copy of the cases with
one data bit flipped in field beat 500 of the workload failed with
``BENCH FAIL field beat 500: expected 00fff0c240fff0b9e, got
00fff0c240fff0b9f``. Counts that claimed one more level beat than the model
wrote ended in the watchdog, and counts that left out the last frame of the
extremes case failed on ``level beat 1536: expected no beat``. A behavioural
stand-in for the block whose ``hist_tready`` was not gated by reset failed
with a transfer in reset, and one whose ``hist_tready`` came up a cycle late
failed in the first cycle after reset. The four-state run without a reset
failed on unknown outputs. The write-order checks of the macro models failed
on the two mutants that they catch, with the lines in the table of mutants.

Clock gates
~~~~~~~~~~~

Gating a clock changes no output, so no run of the testbench fails when a
gate's enable is held high. ``make power-counts`` covers that instead. It runs
the workload with counters bound into the testbench and fails on any gated
clock edge in a cycle whose enable was low, on any enabled cycle without an
edge, and on any macro whose accesses differ from those that
``tests/power/schedule_counts.py`` derives from the pass schedule. It passed
on the RTL of release 1.2, with every one of the 36 gated clocks following its
enable. It failed with the enable of ``u_field_ram0``'s gate forced high
(90,617 stray edges) and forced low (the testbench failed as well), and the
schedule script failed on a log with one access count changed
(``tests/power/README.rst``). Sign-off's mutant check replaces a mutant that
only holds a gate's enable high by proof.

With the macro clocks gated, a macro model turns its read data unknown only
after an edge in reset, so a read data word used later than the cycle after
its read would go unseen. No check covers that. The models arm their
write-order checks on three edges in a row with the macro disabled, which now
come only from reset. The bench's resets are long enough, and
``make power-counts`` shows 5 such edges in the workload run.

What is not covered here
------------------------

* The scan chains, which the scan shift simulation covers.
* Gate-level behaviour, which sign-off's gate-level runs cover on the
  synthesized and the final netlist.
* The 30-cycle latency, which only the RTL assertion in the sequencer can
  see. The testbench fails when that assertion fires. The workload's exact
  figures catch a longer pass or drain, but not the latency of one step.
  Sign-off's mutant runs leave this assertion out.
* Register timing inside the block that changes neither an output nor a
  macro pin, such as the two surviving mutants.
* The write order of S0 and S1, and the address and data of each write
  beyond the order that the macro models check.
* A late use of SRAM read data, as above, and a sequential proof that the
  gated registers equal the enable multiplexers they replace. The bench, the
  four-state run and the netlist equivalence chain pass on the gated RTL.
* The timing of a capture one functional period after the last shift edge
  (at-speed capture). The shift mode times ``scan_en`` to every ``SE`` pin,
  and the capture paths, at the 5 ns shift clock.

Equivalence
-----------

``make equiv-final`` proves that the base's final netlist computes what the
base's RTL computes. It chains two proofs:

1. ``make equiv`` proves the placed netlist equal to the RTL. Every output of
   the block is compared, and the 16 SRAM macros are compared at their pins.
   Registers are matched by behaviour from any power-up state, so no reset is
   assumed.
2. ``make equiv-final`` runs the first proof, then proves the final netlist
   equal to the placed netlist with every register paired with its namesake.
   ``scan_en`` is left free and ``scan_out`` is compared, so this proof also
   covers the scan chains after the clock tree, routing and the ECO.

You can also run the first proof alone on any netlist with
``make equiv NETLIST=FILE``.

============================================  =======================  ==============================================
condition                                     proof                    reason
============================================  =======================  ==============================================
``scan_en`` held at 0                         placed against RTL       functional mode, where every scan flop loads D
``scan_out`` removed on both sides            placed against RTL       the RTL ties it to 0 and the chains drive it
an x of the RTL may take any value            placed against RTL       case defaults that an enable masks
copies of a clock gate stand for the gate     final against placed     the clock tree copies a gate into each channel
============================================  =======================  ==============================================

Why the final netlist is proved in two steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After placement the flow adds clock buffers, hold buffers, resized and
rebuilt gates, and copies of clock gates. Only the copies stop a direct proof
against the RTL. The clock tree copies the clock gate of ``u_ingest`` into four
more channels, each copy with the same enable and test enable. With registers
matched by behaviour these copies have no partner in the RTL, and the proof
finds no relation between the registers and gives no answer. With the four
copies merged back into their original by hand, the final netlist of an
earlier layout proved equal to the RTL in 34 s, although it still held every
rebuilt gate and buffer. Once registers are paired, each copy is taken for the
gate that it was copied from, so the final netlist proves against the placed
one in seconds.

Proof results
~~~~~~~~~~~~~

The figures come from the netlists of the layout of this release's flow run.
The placed netlist holds 89,141 standard cells, 13,541 of them scan flops in
16 chains, and the final netlist 100,006. Each mutant changes one gate, the
same AND2 in ``g_lane[1].u_updater``, into an OR2.

=====================================================  ====================  ==================  ========
netlist                                                proved against        result              time
=====================================================  ====================  ==================  ========
placed                                                 RTL                   equivalent          32 s
final                                                  placed, paired        equivalent          3 s
placed, mutant                                         RTL                   no answer, fails    413 s
final, mutant                                          placed, paired        no answer, fails    31 s
=====================================================  ====================  ==================  ========

The whole chain passed in 36 s. CI runs the proofs of the patched layout and
of the derivative instead (below), since ``make base`` holds the base's layout to the signed-off
one. Only a proof is a pass. A fault in the final
netlist ends the paired proof without an answer within a minute, and the
diagnosis in its log names the changed cell as its first suspect. A fault in
the placed netlist uses up the search budget of the proof against the RTL
(413 s of 480 s).

Sign-off's rtl check pairs the final netlist's registers with the RTL's by
name, and numbers the bits of every word from 0. Synthesis keeps the declared
numbers, so every unpacked array of words in the RTL is declared from bit 0
(the lanes' ``product_carry_q`` is ``[18:0]``), and the sign-off configuration
lists no ``[[retimed]]`` registers. With the earlier ``[23:5]`` declaration the
check paired each bit with the flip-flop five places higher (run record
*Register pairing in the rtl check*).

The proofs do not cover glitches and clock crossings. The scan path with
``scan_en`` at 1 is proved only between the placed and the final netlist, and
the scan shift simulation covers it.

The patched layout
~~~~~~~~~~~~~~~~~~

Release 1.4's final netlist is the base's with the patch (back-end notes,
*The ECO and its sign-off*). Its reference is the ECO netlist, the base's
synthesized netlist with the patch synthesized alone and put in at the level
taps, and three proofs tie the layout to the changed RTL:

1. The copy's own ``make equiv`` proves the copy's synthesized netlist of the
   changed RTL equal to that RTL, as step 1 above does for the base.
2. ``make equiv-eco`` runs step 1, then proves the ECO netlist equal to the
   copy's synthesized netlist with ``scan_en`` at 0, registers free and the
   clock gates taken as enables. The patch registers run on the free clock
   with their gate enables as selects in front of ``D``, where the RTL gates
   their clock. Proved directly against the RTL with the job of step 1, the
   ECO netlist ended without an answer ("no relation between the registers
   was found", 259 s).
3. ``make equiv-patch`` proves the patched layout's final netlist equal to
   the ECO netlist in the same way. The patch's registers stand on spare
   flops, so this step first gives those flops the RTL's names, from the
   patch stage's ``patch/registers.tsv``.

``make final-equiv`` runs steps 2 and 3, and CI runs it. Sign-off's equiv
check compares the final netlist with the ECO netlist, and its rtl check
compares the final netlist with the changed RTL.

=============================================  ===================================  ===========================
netlist                                        proved against                       result
=============================================  ===================================  ===========================
changed RTL, synthesized in the copy           changed RTL                          equivalent, 42 s
ECO netlist                                    changed RTL, synthesized in the      equivalent
                                               copy
ECO netlist with the taps of level bits 3 and  changed RTL, synthesized in the      no answer, fails
13 exchanged                                   copy
final netlist of release 1.4                   ECO netlist                          equivalent
metal-only patch on the trial base             changed RTL, synthesized             equivalent, 26 s
the same, two data inputs of a select swapped  changed RTL, synthesized             not equivalent, fails
=============================================  ===================================  ===========================

The wrong netlist was written by ``eco/eco_netlist.py --swap-taps 3,13`` and
proved by ``make equiv-eco ECO_NETLIST=...``. The proof found the difference
but gave no answer (exit 2), which fails, and its diagnosis named the two
exchanged selects and S0's ``wd_in[3]`` and ``wd_in[19]`` as the first
suspects.

Before the ECO netlist, release candidate ``52a448f`` took a fresh synthesis
of the changed RTL as the reference. Synthesis had rebuilt lane 1's zone
updater there (2,078 cells against the base's 2,082), and sign-off's equiv
check left ``g_lane[1].u_updater.filter_product_q[16]`` undecided at its
conflict limit, also at patience 8. With the ECO netlist as the reference it
decided every point of the same final netlist.

The patch stage compares its result with its start and fails if a base cell
moved, was removed or was resized. Given a copy of the patched DEF in which one
base cell (``g_lane[0].u_clock_gate.u_cell``) stood one site to the east, the
comparison printed ``base cells moved 1`` and ``FAIL`` and exited with 1. The
metal-only stage failed the same way on a scratch copy that added one cell
before routing (runs record, *Level ceiling patch on spare cells*).

The derivative
~~~~~~~~~~~~~~

Release 1.5 synthesizes the changed RTL afresh and lays it out by the
block's flow, so its final netlist is proved as the base's is. ``make
equiv-compact`` runs the two proofs of ``make equiv-final`` on the
derivative's folder, in ``build/equiv_compact``: the placed netlist against
the changed RTL, then the final netlist against the placed one with every
register paired with its namesake. CI runs it within ``make final-equiv``,
and fails when either proof fails or gives no answer. Sign-off's equiv check
compares the derivative's final netlist with its synthesized one.

The figures come from the derivative rebuilt from an empty build, whose final
DEF equals the signed-off one (runs record, *Compact derivative*, *Final
netlist proof*). The mutant is a copy of the final netlist with one AND2 in
``g_lane[1].u_updater`` (``_2215_``) made an OR2.

=====================================================  ====================  ==================  ========
netlist                                                proved against        result              time
=====================================================  ====================  ==================  ========
placed                                                 changed RTL           equivalent          49 s
final                                                  placed, paired        equivalent          4 s
final, mutant                                          placed, paired        not equivalent,     4 s
                                                                             fails
=====================================================  ====================  ==================  ========

The mutant's proof ended with exit 1, and its diagnosis named the changed
cell as the first suspect.
