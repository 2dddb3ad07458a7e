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
``make bench-lanes``   the same runs at 4, 5, 7 and 10 lanes
``make four-state``    the four-state reset run
=====================  ===================================================================

Sign-off builds and runs the same testbench with::

    signoff run signoff/zone_optimizer.toml --only design,bench

Builds and logs go to ``build/bench/``, one log a run. A run passes when its
program exits without error and prints ``BENCH PASS`` and no ``BENCH FAIL``. The simulator command lines are kept in
``tools/sim.mk``, and the targets in ``tb/bench.mk``.

To repeat one run by hand, give the program its plusargs and the clock
period::

    build/bench/rtl/bench +test=reset_hist +seed=9 +period_ns=0.7092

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

The clock period comes from ``+period_ns``, which sign-off sets to 0.7092.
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

``rst_n`` starts high and falls a quarter period into the run, because the
first stage of the reset synchronizer is set only by a falling edge. Every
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

Runs
----

The runs are listed, with their plusargs, in ``design.json``. Every run
compares the field stream with the model's backlight and gain of the levels
that the same frame streams, which covers finding 1 of the design review.
Every run also carries the RTL's latency assertion in the iteration
sequencer, which covers findings 2 and 16.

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
       frame. Prints both figures and holds the first frame to its limit.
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
     - A configuration before each of three frames.
     -
   * - ``+test=config_first +seed=5``
     - config_first
     - random
     - A configuration with ``level_init`` 300 between reset and the first
       frame.
     - 7
   * - ``+test=malformed +seed=6``
     - malformed
     - random
     - Bad packets of every kind around two good frames.
     - 6, 17
   * - ``+test=iterations +seed=7``
     - iterations
     - random
     - Iterations written as 0, then as 15.
     - 8
   * - ``+test=extremes +seed=8``
     - extremes
     - random
     - Zero backlight, the gain cap, clip energy and levels at their limits.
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

Sign-off's bench check passed every run on the RTL at 8 lanes. All 11 runs
took 3.6 s to 4.7 s of processor time in three sign-off runs on a busy
machine, and the table gives one of them. Sign-off's coverage check over the
same runs gave 99.6% of the RTL's lines and 99.2% of its branches. Its mutant
check caught 25 of the 30 mutants drawn over all modules, one short of its bar
of 26, and 17 of the 20 drawn in control logic (bar 14). The surviving mutants change no
output in the current cases, and the miss stands in ``tb/pending``.

====================  ==============  ==============  ================  ==============
run                   last beat at    cycles in all   frames            processor time
====================  ==============  ==============  ================  ==============
workload              61,452          71,318          2                 0.48 s
level_stall           118,566         228,213         2                 0.72 s
field_stall           125,039         232,611         2                 0.75 s
config_change         33,123          55,253          3                 0.25 s
config_first          9,442           20,271          1                 0.08 s
malformed             20,094          37,902          2                 0.16 s
iterations            62,028          129,138         2                 0.51 s
extremes              36,864          58,951          4                 0.25 s
reset_hist            10,137          20,980          1, cut once       0.08 s
reset_streams         26,124          36,962          1, cut twice      0.15 s
random                17,176          34,941          2                 0.14 s
====================  ==============  ==============  ================  ==============

``make bench-lanes`` passed every run at each lane count. The workload figures
were:

=======  ==============  ==================
LANES    frame_cycles    iteration_cycles
=======  ==============  ==================
4        92,447          7,233
5        92,447          7,233
7        64,447          4,993
8        53,247          4,097
10       53,247          4,097
=======  ==============  ==================

The four-state run passed. Sign-off's gate-level check passed every run on
the synthesized netlist from three random starts and from all ones, in 232 s
of processor time for the 44 runs. The final netlist did not exist yet, so
that half of the check was not run.

Each check was seen to fail on a bad input. A scratch copy of the cases with
one data bit flipped in field beat 500 of the workload failed with
``BENCH FAIL field beat 500: expected 00fff0c240fff0b9e, got
00fff0c240fff0b9f``. Counts that claimed one more level beat than the model
wrote ended in the watchdog, and counts that left out the last frame of the
extremes case failed on ``level beat 1536: expected no beat``. A behavioural
stand-in for the block whose ``hist_tready`` was not gated by reset failed
with a transfer in reset, and one whose ``hist_tready`` came up a cycle late
failed in the first cycle after reset. The four-state run without a reset
failed on unknown outputs.

What is not covered here
------------------------

* The scan chains, which the scan shift simulation covers.
* Gate-level behaviour, which sign-off's gate-level runs cover on the
  synthesized and the final netlist.
* The 30-cycle latency, which only the RTL assertion in the sequencer can
  see. The testbench fails when that assertion fires but does not time the
  passes itself.
