Zone optimizer specification
============================

The zone optimizer computes the backlight of a dual-layer mini-LED panel. It
holds 2,048 zone levels (64 columns by 32 rows) and, for each frame, refines
them from the 8-bin peak-luminance histograms of the 2,048 pixel blocks, one
block per zone. A frame runs 12 iterations of a gain pass and an update pass,
then one closing field pass, and streams the final levels and the backlight
field with its gain. The block is one flat ASAP7 hard macro, ``zone_optimizer``,
clocked at 1.6 GHz (625.0 ps). Release 1.2 closed the same block at 1.41 GHz
(709.2 ps), and every other target holds for both grades. Its ports, packets,
registers and streams are given in the interface document, which you should
read first.

The sizing parameter ``LANES`` sets the number of gain lanes. It may be 4 to
10, and every unit, the reference model and the testbench are correct at each
value. The value built is chosen from the first synthesis, as described under
Sizes.

Normal operation
----------------

A frame passes through these phases:

#. Ingest. The histogram packet is written into the free histogram buffer.
   After its 1,024th data beat with a correct ``hist_tlast`` the buffer is
   full.
#. Frame start. When a buffer is full and the previous frame's streamers have
   read all their words, the sequencer starts the frame. The shadow registers
   are copied into the active configuration, and the full buffer becomes the
   frame's buffer.
#. Initialization, on the first frame after reset only. Every level and
   filter history word is written with ``level_init`` of the configuration
   just loaded, 256 cycles on both state banks in parallel.
#. Iterations. ``iterations`` times, a gain pass and then an update pass.
#. Closing field pass. The backlight and gain are computed from the final
   levels and written to the field banks. The histogram buffer is then freed.
#. Streaming. The level streamer and the field streamer read their banks and
   send the two output streams. As soon as both have read their last word, the
   next frame may start, while the last beats are still being sent.

Each pass starts only after the last memory write of the pass before it.

Arithmetic
----------

All values are integers. ``>>`` on a signed value is an arithmetic shift, so it
rounds towards minus infinity. ``sat16``, ``sat24`` and ``sat10`` clamp to the
unsigned ranges 0 to 65,535, 0 to 16,777,215 and 0 to 1,023, and ``ssat16``
clamps to the signed range -32,768 to 32,767. The fixed-point conventions and
the direct form I filter follow the IIR Filter section of *FPGA-based FM Music
Synthesizer*, and the time-sharing of one pipeline over many channels follows
its Overall Design section.

For block ``b`` at row ``r`` and column ``c``, with levels ``l[r][c]``, weights
``w[dy][dx]`` (dy and dx from -3 to 3) and histogram counts ``h[i]``, and with
any zone outside the grid read as 0:

Backlight
   ``BL = sat16((sum over dy, dx of w[dy][dx] * l[r+dy][c+dx]) >> 2)``.
   The sum is below 2^24, so a 24-bit accumulator holds it.

Gain
   If ``BL = 0`` or ``2048 T >= 8191 BL``, then ``g = 4095``. Otherwise
   ``g = floor((2048 T + BL) / (2 BL))``, which is ``T * 1024 / BL`` rounded
   half up. The test bounds the quotient below 4,096, so 12 quotient bits are
   exact, and the cap at 4.0 saturates to 4,095.

Clip energy
   ``x[i] = max(0, bin_code[i] * g - 2^18)``, where ``bin_code[i] * g`` has 18
   fraction bits, so ``2^18`` is 1.0. ``x[i]`` is below 2^20.
   ``E = sat24(sum over i of h[i] * x[i])``.

Halo leakage
   A block is dark when ``h[i] = 0`` for every bin ``i >= dark_bin``. Then
   ``H = max(0, BL - halo_floor)``, else ``H = 0``.

Error sum
   ``e = ssat16(((alpha * E) >> clip_shift) - ((beta * H) >> halo_shift))``,
   signed 16 bits. Both products are unsigned (32 and 24 bits), so the
   difference needs 33 bits before the clamp.

Gather
   ``G = sum over dy, dx of w[-dy][-dx] * e[r+dy][c+dx]``, the transposed
   kernel. Each product is 24 bits signed and the sum of 49 fits 30 bits
   signed.

Step and clamp
   ``x = sat10(l + ((mu * G) >> step_shift))`` with the signed clamp taken on
   the full-width sum, where ``l`` is the zone's level before the update.

Filter
   ``y = sat10((b0 * x + b1 * x_prev - a1 * l + 512) >> 10)``, with ``b0``,
   ``b1`` and ``a1`` signed 12-bit values with 10 fraction bits. The ``+ 512``
   rounds half up.

Ceiling
   The zone stores ``l = min(y, level_max)`` and ``x_prev = x``. The filter
   history is not limited. The gain passes, the closing field pass and the
   level stream all use the stored levels.

The closing field pass computes ``BL`` and ``g`` exactly as the gain pass
does, from the final levels. Its results, not those of the gain passes, are
streamed.

The ceiling applies only where an update pass stores a level. The
initialization writes ``level_init`` as it is, so with ``level_init`` above
``level_max`` the first gain pass and each zone's first update read
``level_init``. A ceiling that is lowered between frames takes effect at the
next frame start, like every register, and the levels stored before it stay
above it until each zone's own update, which reads its old level unlimited.
With ``level_max`` at its reset value of 1,023 the ceiling changes nothing.
The ceiling is release 1.4's change, made as an ECO: the base's RTL and model
in ``rtl/`` and ``model/`` lack it, and ``eco/`` holds it as patches that
``make eco-source`` applies to a copy of them.

Memories
--------

All 16 macros are the kit's single-port ``fakeram_256x128`` and
``fakeram_256x64``. They have no bit mask, so each write is a whole word
assembled in registers. Read data appears after the clock edge that samples
the address and is captured in the next cycle. A read of the address being
written returns the old word.

A state word holds 8 adjacent zones of one row in 16-bit slots, slot ``s`` in
bits ``16s+15:16s``, so row ``r`` has words ``q = 0`` to 7. Word ``(r, q)`` lies
in bank ``(r + q) mod 2`` of its pair, so two neighbouring words of a row are
always in different banks.

=========================  ============  ==========================================================
instance                   macro         contents
=========================  ============  ==========================================================
``u_hist_ram0`` to ``3``   256x128       buffer A, bank ``k`` = 0 to 3. Histogram beat ``n`` at
                                         bank ``n mod 4``, address ``n / 4``
``u_hist_ram4`` to ``7``   256x128       buffer B, bank ``k`` = 0 to 3, the same map
``u_state_ram0``, ``1``    256x128       S0 and S1. Levels of word ``(r, q)`` at ``4r + q/2`` in
                                         bank ``(r+q) mod 2``, filter history at ``128 + 4r + q/2``.
                                         Slots hold ``{6'b0, value[9:0]}``
``u_state_ram2``, ``3``    256x128       S2 and S3. Error sums, signed 16 bits, with the same map
                                         as the levels. Addresses 128 to 255 are unused
``u_field_ram0`` to ``3``  256x64        F0 to F3. Blocks ``8q + 2k`` and ``8q + 2k + 1`` of row
                                         ``r`` at address ``8r + q`` of bank ``k``, as
                                         ``{4'b0, g, BL}`` in bits 31:0 and 63:32
=========================  ============  ==========================================================

The gain pass reads S0, S1 and the frame's histogram buffer and writes S2 and
S3. The update pass reads S2 and S3 and reads and writes S0 and S1. The closing
field pass reads S0 and S1 and writes F0 to F3. The streamers read S0, S1 and
F0 to F3 after the closing pass. Ingest writes only the free histogram buffer,
which the optimizer never reads. No macro is therefore asked for two accesses
in one cycle, and no arbitration is needed.

Each macro has its own simulation model in the testbench folder, a plain
overwrite whose read data turns unknown at a clock edge with the macro not
enabled. With the macro clocks gated, such edges come only in reset, and the
read data then holds the last word read until the next access. The design
uses read data only in the cycle after its read, so a late use shows in no
simulation. The kit's
model ORs each write into the old word, which breaks any rewrite of a word
with fewer bits set.

Pass schedule
-------------

A pass visits the rows in order 0 to 31. Within a row it runs a number of
steps. A step lasts 7 cycles, one kernel row a cycle, and each lane computes
one block or zone of the step. Step ``s`` covers blocks ``first`` to ``last`` of
the row, which must fit, with their 3-column margins, into the two state words
``qa`` and ``qa + 1``. The steps of a row are found greedily from column 0:

::

    first = 0
    while first < 64:
        qa = floor((first - 3) / 8)
        last = min(first + LANES - 1, 8 qa + 12, 63)
        step covers first .. last, with base word qa
        first = last + 1

=======  ==============  ==============  ============================================
LANES    steps a row     cycles a pass   blocks of the steps at 8 lanes
=======  ==============  ==============  ============================================
4        16              3,584
5        16              3,584
6        12              2,688
7        11              2,464
8        9               2,016           0-4, 5-12, 13-20, ..., 53-60, 61-63
9, 10    9               2,016
=======  ==============  ==============  ============================================

In cycle ``k`` of a step the zone window reads word ``qa`` and word ``qa + 1``
of one kernel row, one from each bank of the pair. A word outside the grid is
not read and counts as zeros. Rows 0 to 15 take their kernel rows in the order
``dy = -3`` to ``+3`` and rows 16 to 31 in the order ``+3`` to ``-3``, so the
kernel rows that fall outside the grid always come first and the last kernel
row of every step is read in the step's last cycle. The window shifts the 16
slots so that slot ``m`` of its broadcast holds column ``first - 3 + m``, and
lane ``j`` takes slots ``j`` to ``j + 6``. Lanes beyond ``last`` are idle in
that step.

No word is read ahead or kept from an earlier step, so the last read that any
block of a step depends on is always in the step's last cycle. This costs
steps against the eight-step ideal at 8 lanes, and it is what keeps the
latency limit (see below) for every block.

A word of results covers 8 blocks, and a step's blocks may fall into two
words, ``floor(first / 8)`` and ``floor(last / 8)``. Each such word is written
at the end of every step that fills some of its slots, with the slots filled
so far. In the gain pass the slots not yet filled are written as zero and are
rewritten by the next step. In the update pass the word is read before its
first update, so its slots not yet updated keep their old values. The two
words of a step lie in different banks of the pair (S2 and S3, or S0 and S1),
so they are written in the same cycle. In the closing pass the word of 8
blocks is written as four field words, one into each of F0 to F3 at the same
address, so two result words take two cycles.

In the update pass the zone updater reads the level and history words of the
step's zones before they are needed, and writes both back after each step.
Each bank of S0 and S1 then sees at most two reads and two writes a step.

Write order
~~~~~~~~~~~

Because a pass visits the rows in order and writes each result word at the
end of every step that fills it, the result banks are written in address
order. In a gain pass the first write to each of S2 and S3 is at address 0,
and every later write is at the address of the bank's previous write or at
the next one. The same holds for each of F0 to F3 in a closing pass. No word
is written before the results of the pass's first step, so once a result bank
has been read (S2 and S3 by the update pass, F0 to F3 by the field streamer),
its next write is at address 0. S2 and S3 are never written at addresses 128
to 255.

Latency limit
~~~~~~~~~~~~~

From the cycle in which the last level word that a block needs is read, to the
cycle of the first write of the error word that holds its error sum, at most
30 cycles pass, and the figure is the same for every block. Each of the 24
passes waits for this drain, so the figure is fixed. The stages are:

=====================================  ======
stage                                  cycles
=====================================  ======
bank read and window capture           1
window shift                           1
broadcast register, a copy per side    1
multiply, two stages                   2
adder tree and accumulate              2
shift and saturate to BL               1
divider                                7
clip energy                            7
error sum                              4
word assembly and write                2
total                                  28
=====================================  ======

The RTL may divide the stages differently, but the total must be fixed and at
most 30. An assertion in the iteration sequencer checks every step of every
gain pass against the limit, and fails if a step's error words are written
later or not at all.

Pipeline
--------

Gain lane
   Seven 16 x 8 multipliers take one kernel row of seven values and weights a
   cycle, over two stages. The weights are the kernel row of the cycle in the
   gain and closing passes, and the transposed row (``w[-dy][-dx]``) in the
   update pass. A carry-save adder tree sums the seven products and the
   accumulator adds the rows. In the gain pass the result is shifted and
   saturated to ``BL``, and the divider then gives ``g``. The divider result is
   registered before the clip multiply, so the reciprocal never runs into the
   clip comparison in one cycle. The clip stage takes two bins a cycle into a
   carry-save running sum, with the final adder and ``sat24`` in stages of
   their own. The error sum takes three stages: the two products, the shifts
   and the subtraction, and the clamp. In the update pass the lane passes the
   accumulated ``G`` to its zone updater.

Zone updater
   One slice for each lane. It takes ``G``, multiplies by ``mu``, shifts, adds
   the level and clamps, then forms the three filter products, their sum, the
   rounding and the clamp. It receives one zone every 7 cycles. It keeps its
   own copy of ``mu`` and ``step_shift``, one cycle behind the active
   configuration registers, and picks each filter coefficient into a register
   a cycle ahead of its multiply. At 625 ps the path from the active registers,
   which sit in the configuration decoder on a gated clock, through the
   coefficient multiplexer into the filter multiplier missed the clock after
   routing (see the back-end notes, Speed grade of 625 ps). The active registers change only at frame start, outside every
   update pass, so the copy is never read stale, and neither the latency nor
   the rate changes.

Level ceiling
   The minimum with ``level_max`` is taken in the result assembler, on the
   write data of S0 and S1, where the level word leaves ``slot_q`` for the
   macros in the cycle after its merge. The history write in the next cycle
   and the initialization take their own branches of the write data
   multiplexer and are not limited. The paths into and out of the updater's
   ``new_level_q`` had 15 to 48 ps of slack on the release 1.3 layout at the
   slow corner, too little for a compare and a select. The paths from
   ``slot_q`` to the level bits of S0 and S1 had at least 91 ps (237 ps at
   the median), and the worst of them ran through 264 ps of hold buffers that
   the macros' 50 ps hold time had called for. The word in ``slot_q`` also holds the old levels of the zones that
   the pass has not yet updated, and those are written limited too. This
   changes no result, because in an update pass each level word is read from
   S0 or S1 only once, before the first write to it, and the steps after that
   take the old levels from the result assembler's registers. Every zone's
   last write in the pass then carries its own new level.

Histogram path
   The histogram words that a step needs (at most 6 at 10 lanes) are read one a
   cycle in the step, captured in a register beside each macro, selected by
   buffer and bank, and loaded into each lane's histogram register through a
   registered crossbar. They are needed only at the clip stage.

Zone window
   Reads the state words, captures them beside the banks, shifts them to the
   step's first column and broadcasts the result, a registered copy for the
   lanes on each side of the window channel.

Units
-----

=====================================  ==========================  ================================================
unit                                   module                      job
=====================================  ==========================  ================================================
configuration packet decoder           ``config_decoder``          header checks, drops, shadow and active registers
histogram ingest                       ``histogram_ingest``        writes the free buffer, tracks buffer states
zone window                            ``zone_window``             reads and broadcasts the kernel rows
backlight and gain lanes               ``gain_lane``               ``LANES`` copies
zone updater                           ``zone_updater``            one slice a lane
iteration sequencer                    ``iteration_sequencer``     frame, pass, step and address control, latency
                                                                   assertion
output streamers                       ``level_streamer``,         read the banks, drive the east streams
                                       ``field_streamer``
wrappers                               ``sram_256x128``,           the only modules that name kit cells or macros
                                       ``sram_256x64``,
                                       ``clock_gate``,
                                       ``reset_synchronizer``
=====================================  ==========================  ================================================

Histogram buffers
~~~~~~~~~~~~~~~~~

Each buffer is free, full or active. Ingest writes the free buffer that its
write pointer names, marks it full after a good frame and moves the pointer.
A histogram frame that is dropped leaves its buffer free, and the next frame
overwrites it. The sequencer takes the full buffer that its read pointer
names at frame start and frees it after the closing pass. After its header, a
histogram packet waits with ``hist_tready`` low while the buffer it would
write is not free. A configuration packet waits after its header while any
buffer is full.

Ingest writes the beats of a frame in order, so each histogram bank is written
at addresses 0 to 255 in turn, one write to each. A frame that is dropped or
cut short by a reset ends early, and the next frame written to that buffer
starts again at address 0, as it does after the sequencer has read the buffer.

Clocks, reset, test and power
-----------------------------

There is one clock, ``clk``. Clock gates, an integrated clock gate cell behind
``clock_gate`` with its test enable on ``scan_en``, switch off each lane with
its updater, the window, the ingest and each streamer while they are idle.
Each histogram macro's capture register is clocked only in the cycle after a
read of its macro, the configuration decoder's shadow registers only when a
configuration beat is applied, and its active registers only at frame
start. Every gate's enable is ORed with the synchronized reset, so a reset
reaches every register whatever state the gates powered up in.

Macro clocks
~~~~~~~~~~~~

Each SRAM wrapper holds a clock gate in front of its macro's clock pin, with
the macro's ``ce`` ORed with the synchronized reset as its enable. A macro is
therefore clocked exactly on the edges that sample one of its accesses, and
on every edge while the block is in reset. Those reset edges, with ``ce`` low,
are also the edges on which the macro models arm their write-order checks
(three in a row), so a reset of the minimum length arms them with one edge to
spare. A macro's Liberty charges energy
at every edge of its clock pin whether ``ce`` is high or not, so this is where
most of the block's power is saved. The enable is formed from registers in
the cycle before the edge, as ``ce`` always was, and it must settle by the
rising edge at the gate, where the gate's latch closes. The gate stands beside
the macro's clock pin, so its clock arrives one gate delay before the
macro's, and the timer checks the enable against it.

The table gives, for each phase of a frame, the edges on which each macro is
clocked. No macro is clocked on any other edge.

=====================  ===================================================  ==================================================
phase                  macros clocked                                       edges
=====================  ===================================================  ==================================================
reset                  every macro                                          every edge, with ``ce`` low
ingest                 the free histogram buffer, bank ``n mod 4``          one for each beat ``n`` written
initialization         S0 and S1                                            the 256 writes on each bank
gain pass              the frame's histogram buffer                         each histogram word read, one a cycle in a step
                       S0 and S1                                            each level word read, one a cycle for each bank
                                                                            in a step, outside the grid none
                       S2 and S3                                            each error word written at the end of a step
update pass            S2 and S3                                            each error word read
                       S0 and S1                                            each level and history word read or written
closing field pass     S0 and S1                                            each level word read
                       F0 to F3                                             each field word written
streaming              S0 and S1, F0 to F3                                  each word that the streamers read
waiting for a frame    none
scan shift             every macro                                          every edge
=====================  ===================================================  ==================================================

Ingest overlaps the passes of the frame before, and adds its edges to those
of the pass. Streaming does not overlap a pass, since a frame starts only
once both streamers have read their last word. A histogram word that two
steps of a row share is read in both steps, so at 6 lanes a gain pass reads
43 words a row. In scan shift the test enable runs every gate's clock, the
macros' clocks included. The macros are on no chain, so their pins
follow the chains' contents and they can be written during shift. Their
contents are therefore undefined after a scan test, as they were when the
macro clocks ran free.

``rst_n`` is synchronized by two flops behind ``reset_synchronizer``. The first
is set asynchronously by ``rst_n``, and the second is a plain flop. Every
other register has a synchronous reset from the synchronizer's output,
because no ASAP7 scan flop has an asynchronous one. The ready and valid
outputs are ANDed with the inverse of the synchronized reset after their
flops, so no transfer completes while the logic behind a port is in reset.
Every macro enable comes from registers with this reset, so no macro is
enabled while the block is in reset, apart from the first two clock edges,
in which the registers take their reset values. A reset of the minimum length
keeps every macro disabled for at least four rising edges.

Scan replaces every flop except the synchronizer's first stage with an SDFH
scan flop, which has only an inverted output. The flops are stitched into 16
chains by location after the first global placement, and no chain ends on a
synchronizer stage.

========================  ==========================================================
target                    figure
========================  ==========================================================
functional clock          625.0 ps at SS, 0.63 V, 100 C, with 5% OCV derates
hold                      also at FF
scan shift clock          5.0 ns
uncertainty               21 ps setup, 8 ps hold
clock insertion delay     at most 380 ps over every sink, macro clock pins included
clock skew                at most 60 ps
SLVT cells                at most 28% of the cells, LVT free
static IR drop            at most 2% on each rail, macros at 3.0 mW (256x128) and
                          2.0 mW (256x64)
routing                   signals on M1 to M7, power straps on M8 and M9
========================  ==========================================================

Port budgets
~~~~~~~~~~~~

The functional budgets are the specification's: 320 ps on the ``hist_``
interface, 285 ps on ``level_`` and 355 ps on ``field_``, each counted from the
mean clock arrival at the registers, and applied to the ready signal in the
other direction. The budgets are the same at both speed grades, so at 625.0 ps
the ``field_`` budget leaves 270 ps inside the block, from which the setup
time, the uncertainty and the capture register's clock offset from the mean
come off. The ready inputs reach the streamers' counters and data registers
through several cells of control logic, and ``make port-timing`` gives the
slack of the worst path through each port group.

In shift mode the clock period is 5.0 ns. Every input, ``scan_en`` and
``scan_in`` included, has 2.0 ns of input delay, and every output has 2.0 ns of
output delay. That is 40% of the period outside, as in functional mode, and
leaves 3.0 ns for the wire from the south edge to the first or last flop of a
chain, or to the clock gates' test pins, which is far more than the die needs.
The minimum delays are 0 in both modes.

Scan capture
~~~~~~~~~~~~

A scan test shifts with ``scan_en`` high, then captures for one cycle of the
5.0 ns shift clock with ``scan_en`` low. You deassert ``scan_en`` after the
last shift edge, no earlier than the mean clock arrival at the registers and
no later than 2.0 ns after it, which are the input delays that shift mode
gives every input. The tree below
the port then brings it to every scan flop's and every clock gate's ``SE`` pin
before the next rising edge, which is the capture edge. On that edge every
scan flop loads ``D`` and every clock gate follows its functional enable. You
assert ``scan_en`` again in the same way before the first edge of the next
shift.

The shift mode times both parts of this cycle at the shift clock: the scan
enable from the port to every ``SE`` pin, for setup and for hold with a
minimum input delay of 0, and the functional paths that the capture edge
samples. No mode times a capture one functional period (625 ps) after the last
shift edge, so at-speed capture is not claimed.

Power grid
~~~~~~~~~~

M1 and M2 carry the followpins. The straps run on M8 (horizontal) and M9
(vertical) only, with via stacks down to the rails and to the macros' M4
pins. The block is fed over its M9 straps at the chip's bump sites, at a 40 um
pitch for each rail, and these sites are given to the IR analysis as the power
sources.

Floorplan
---------

The core is a rectangle 1.5 times as wide as it is high. Its starting
utilization is 63%, counted as the standard cells after scan replacement plus
the macros, over the core area. The 16 macros take 19,663 um2 (12 of
16.72 x 84 um and 4 of 16.72 x 42 um).

The macros stand in seven columns of 168 um of macros each: two 84 um macros,
or the four field macros. The lower macros stand on the south edge of the
core, R0 or MY, with their pins towards their channel, and the upper ones on
the north edge, mirrored about the x axis (MX or R180). The two field macros of
each half stand 0.096 um apart, the first place where their M4 pins meet the
tracks beyond the kit's 0.072 um spacing for wide M4 shapes. One channel
therefore runs across the die at mid height, 16.2 um high at 6 lanes. The clock,
address and enable pins of every 84 um macro and of the two inner field macros
face it, the read pins lie at the core's south and north edges, and the clock
trunk runs along it. Over a column the channel has no rows and holds wires
alone. The core must be at least 184 um high for a channel of 16 um.

At 6 lanes the channels hold the lanes as follows.

::

    west                                                                                             east
    | H4    | lane 0 | H5    | lanes 1,2 | S1    | window, sequencer, decoder, level streamer, ingest | S3    | lane 3 | H6    | lanes 4,5 | H7    | F2/F3 | field streamer |
    |------- middle channel: clock trunk, crossings at mid height ------------------------------------------------------------------------------------------------|
    | H0    | lane 0 | H1    | lanes 1,2 | S0    | window, sequencer, decoder, level streamer, ingest | S2    | lane 3 | H2    | lanes 4,5 | H3    | F0/F1 | field streamer |
    north edge: histogram stream over the window channel     east edge: level and field streams     south edge: clk (southwest corner), rst_n, scan

The level and error columns face the window channel between them, so the
window's broadcast travels at most half the die each way. The level streamer
sits in the window channel beside S0 and S1, which it reads, so that its
reads do not cross the S2/S3 column, where M6 is the only horizontal layer and
was full. The field column is at the east edge beside the field streamer. The
floorplan script sets the channel widths from ``LANES`` and the units' cell
area, and global placement holds each lane, the window units and the field
streamer inside their channels.

Bit-sliced placement
~~~~~~~~~~~~~~~~~~~~

A placement script puts these registers into bit-ordered columns:

* each histogram macro's capture register (128 flops), in the order of the
  macro's ``rd_out`` pins, beside the macro's pin edge, and
* each lane's histogram register (64 flops), in bin and bit order, one column
  a lane, in the lane's channel.

The macro pin pitch is 0.288 um against a row pitch of 0.27 um, so a column
puts 16 registers into 17 rows, which keeps each register within about 0.3 um
of its pin's height. After detailed placement every scripted register lies
within 1 um of its site. The slice check reads the routed database, holds each
register to that limit and counts that its query matched every intended
instance and nothing else.

Sizes
-----

At 6 lanes the first synthesis gave 80,736 cells and 12,506 um2 of standard
cells after scan replacement. With the macros' 19,663 um2 that is a core of
51,016 um2 at 63%, or 276.6 x 184.4 um, which leaves 16.4 um between the
lower and upper macros of a column for the middle channel. The derivation in general:

The outline is fixed from the standard-cell area measured at the first
synthesis: core area = (cells + macros) / 0.63, width = sqrt(1.5 area),
height = width / 1.5. ``LANES`` is set within 4 to 10 so that the placed
design comes nearest to 80,000 standard cells. Lanes above 8 add no
throughput under the pass schedule above, because the two state banks deliver
at most 16 columns a cycle.

Throughput
~~~~~~~~~~

A frame's cycles, from its header to its last output beat with both outputs
ready, are the ingest (the header's decode cycle and 1,024 data beats, 1,025
cycles), the 256-cycle initialization after reset, 12 iterations of a gain
pass and an update pass, each iteration two passes of the cycles in the table
above and their drains (42 cycles together), the closing pass, to which its
drain, the frame's start and the start of the streams add 38 cycles, and the
1,024-beat field stream. At 8 lanes that is 1,025 + 256 + 12 x (2 x 2,016 +
42) + (2,016 + 38) + 1,024 = 53,247 cycles (37.8 us), the workload figure of
the verification document (Verification, *Results*), which gives it for each
lane count. The specification's limit is 200 us, or 282,000 cycles.

Unit boundaries
---------------

Each unit is written against these ports, so units can be built and tested
apart. All units import ``zone_pkg``. ``reset`` is the synchronized reset,
active high. Cycle ``X`` below is the cycle in which a step's last kernel row
is present at the lane inputs.

Timing contract of the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read of a step's last kernel row is issued in cycle ``R``. The macro
output is valid in ``R + 1`` and is captured beside the bank at the end of that
cycle. The window shifts in ``R + 2`` into its broadcast register, so the lanes
see the row in ``X = R + 3``. The lane's results are at its outputs in
``X + LANE_GAIN_LATENCY`` (the error sum, gain and backlight) or
``X + LANE_GATHER_LATENCY`` (the gathered error in the update pass). The
updater's results follow ``UPDATER_LATENCY`` cycles after its inputs, and it
reads ``active`` from the cycle before ``gather_valid`` to the third cycle
after it, which an assertion in the updater checks. The three figures are constants of ``zone_pkg`` that the sequencer uses by name.
The error word is written at most 30 cycles after ``R``.

===================  ===================================================================
lane input           meaning
===================  ===================================================================
``pass``             ``PASS_GAIN``, ``PASS_UPDATE`` or ``PASS_CLOSING``, steady through a
                     pass and its drain
``row_valid``        a kernel row is at the inputs, in every cycle of a step
``row_first``        the step's first kernel row, which restarts the accumulator
``row_last``         the step's last kernel row (cycle ``X``)
``block_active``     the lane has a block in this step, steady through the step
``window``           7 signed 16-bit values, columns ``c - 3`` to ``c + 3`` of the row
``weights``          the 7 weights of the row, already transposed in the update pass
``histogram``        the block's 64-bit histogram, with ``histogram_load`` in ``X + 1``
``active``           the frame's ``config_t``
===================  ===================================================================

The next step's ``histogram_load`` comes 7 cycles later, so the lane must hold
the histogram through its own pipeline.

Periphery units
~~~~~~~~~~~~~~~

``config_decoder`` takes the ``hist_`` stream. Its outputs ``beat_write``,
``beat_index`` (0 to 1,023) and ``beat_data`` give one accepted histogram data
beat a cycle, registered one cycle after the transfer. ``frame_good`` is high
with the 1,024th beat when that beat carried ``hist_tlast``, and
``frame_abort`` is high for one cycle when a histogram frame ends in error. It
reads ``buffer_free`` and ``frame_waiting`` from the ingest for its hold-offs,
and copies the shadow registers to ``active_config`` when the sequencer pulses
``frame_start``.

``histogram_ingest`` writes the beats into bank ``beat_index mod 4`` of the
free buffer at address ``beat_index / 4``, through ``write_enable[3:0]``,
``write_buffer``, ``write_address`` and ``write_data``. It keeps the two
buffers' states. ``frame_start`` moves the full buffer at its read pointer to
active and sets ``active_buffer``, and ``frame_release`` frees it.

``level_streamer`` starts on a one-cycle ``start`` and reads the 256 level
words in raster order through ``read_enable``, ``read_bank`` and
``read_address`` from S0 and S1, taking the macros' outputs directly.
``field_streamer`` does the same for the 1,024 field words of F0 to F3. Each
keeps ``reading`` high from ``start`` until its last read has been issued, and
each has a skid buffer so that ``tready`` may drop at any time.

The top multiplexes every macro's ports between the units that use it. The
schedule above guarantees that at most one unit drives a macro in any cycle.
