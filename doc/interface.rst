Zone optimizer interface
========================

The zone optimizer takes histogram frames and configuration packets on one
128-bit AXI4-Stream (``hist_``) and returns, for each frame, the final zone
levels on a 64-bit stream (``level_``) and the backlight field with its gain on
a second 64-bit stream (``field_``). Everything you can see at the ports is
given here, so that you can verify the block from its pins alone. The
arithmetic behind the output values is in the specification.

Ports
-----

Every port is synchronous to ``clk`` except ``rst_n``. All streams follow the
AXI4-Stream handshake: a beat transfers on a rising edge of ``clk`` where both
``tvalid`` and ``tready`` are high.

==============  =====  =====  ==========  ============================================
port            dir    width  edge        meaning
==============  =====  =====  ==========  ============================================
clk             in     1      southwest   the only clock, 625.0 ps in functional mode
rst_n           in     1      south       block reset, active low, asynchronous assert
hist_tdata      in     128    north       histogram and configuration packets
hist_tvalid     in     1      north
hist_tlast      in     1      north       last beat of a packet
hist_tready     out    1      north
level_tdata     out    64     east        zone levels, four zones a beat
level_tvalid    out    1      east
level_tlast     out    1      east        last beat of a frame
level_tready    in     1      east
field_tdata     out    64     east        backlight and gain, two blocks a beat
field_tvalid    out    1      east
field_tlast     out    1      east        last beat of a frame
field_tready    in     1      east
scan_en         in     1      south       scan shift enable, also the clock gates' test enable
scan_in         in     16     south       scan chain inputs
scan_out        out    16     south       scan chain outputs
==============  =====  =====  ==========  ============================================

``scan_en`` must be held low in functional operation. In the RTL ``scan_out``
is driven low. The chains are stitched in the layout.

Packets
-------

Every packet on ``hist_`` starts with one header beat and ends with
``hist_tlast`` on its last beat. The header carries a sync word, the packet
type and the number of beats that follow it.

===========  ==========================================================
bits         header field
===========  ==========================================================
127:96       sync word, ``32'hA5D1_7C0E``
95:88        type: ``8'h01`` histogram frame, ``8'h02`` configuration
87:80        ignored
79:64        count, the number of beats after the header
63:0         ignored
===========  ==========================================================

A header is legal when the sync word matches, the type is known and the count
is exactly 1,024 for a histogram frame, or 1 to 64 for a configuration
packet.

Histogram frame
~~~~~~~~~~~~~~~

The header is followed by 1,024 data beats. Beat ``n`` (counting from 0 after
the header) carries blocks ``2n`` and ``2n+1`` in raster order, where block
``b`` lies in zone row ``b / 64`` and column ``b mod 64``. Block ``2n`` is in
bits 63:0 and block ``2n+1`` in bits 127:64. Within a block, bin ``i`` (0 to
7) is the 8-bit count in bits ``8i+7:8i`` of that half. Bin 0 holds the
darkest pixels.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Each data beat carries four register writes. Slot ``s`` (0 to 3) occupies bits
``32s+31:32s``, with the register address in bits 31:24 of the slot and the
data in bits 15:0. Bits 23:16 are ignored. Address ``8'hFF`` means no write,
which pads the last beat. The slots of a beat are applied in order 0 to 3, so
a later slot wins over an earlier one to the same address. A write to an
address that is not in the register map is ignored.

Writes go into shadow registers. The active configuration, which the
optimizer uses, is copied from the shadow registers when a frame starts.

Malformed packets
~~~~~~~~~~~~~~~~~

The decoder expects a header after reset and after every ``hist_tlast``.
``hist_tready`` is low for one cycle after every header beat while the header
is decoded, so a packet takes one cycle more than its beats.

============================================= ======================================================
case                                          outcome
============================================= ======================================================
sync word wrong, unknown type, illegal count  the header and every beat up to and including the next
                                              ``hist_tlast`` are accepted and dropped. A header that
                                              itself carries ``hist_tlast`` ends the drop at once
tlast on a data beat before the counted last  the packet ends at that beat. A histogram frame is
beat (early tlast), or on the header          dropped whole and its buffer stays free. For a
                                              configuration packet the writes of that beat are
                                              discarded and the writes of earlier beats stand
no tlast on the counted last beat             that beat and every beat up to and including the next
(late tlast)                                  ``hist_tlast`` are dropped. A histogram frame is dropped
                                              whole. For a configuration packet the writes of the
                                              counted last beat are discarded and those of earlier
                                              beats stand
============================================= ======================================================

Note that a lost ``hist_tlast`` therefore also costs the packet that follows,
because the drop runs to the next ``hist_tlast``.

Dropped beats, and a header that carries ``hist_tlast``, never wait for a
buffer or a frame start.

Registers
---------

All registers are written by configuration packets only. Data bits above a
register's width are ignored.

=============  =====================  ======  =================  ===================================
address        register               bits    reset value        meaning
=============  =====================  ======  =================  ===================================
0x00 to 0x30   ``weight[dy][dx]``     8       0x00, centre 0x80  kernel weight, an unsigned fraction
                                                                 of 256, at address
                                                                 ``7 (dy+3) + (dx+3)``, dy and dx
                                                                 from -3 to 3. The centre is 0x18
0x40 to 0x47   ``bin_code[i]``        8       ``32 i + 16``      pixel code of bin ``i``, an unsigned
                                                                 fraction of 256
0x50           ``target``             16      16384              target luminance T
0x51           ``dark_bin``           3       1                  first bin that is not dark
0x52           ``halo_floor``         16      0                  backlight allowed in a dark block
0x53           ``alpha``              8       0                  clip error weight
0x54           ``clip_shift``         5       0                  clip error shift
0x55           ``beta``               8       0                  halo error weight
0x56           ``halo_shift``         5       0                  halo error shift
0x57           ``mu``                 8       0                  update step weight
0x58           ``step_shift``         5       0                  update step shift
0x59           ``b0``                 12      0x400 (1.0)        filter coefficient, signed, 10
                                                                 fraction bits
0x5A           ``b1``                 12      0                  filter coefficient, signed
0x5B           ``a1``                 12      0                  filter coefficient, signed
0x5C           ``level_init``         10      512                level of every zone after reset
0x5D           ``iterations``         4       12                 iterations a frame, 1 to 12. The
                                                                 low 4 data bits are taken, then 0
                                                                 stores 1 and 13 to 15 store 12
0x5E           ``level_max``          10      1023               ceiling of the levels that an
                                                                 update pass stores
=============  =====================  ======  =================  ===================================

The ceiling limits only the levels that an update pass stores. The levels
written by the initialization after reset are ``level_init`` as given, even
above ``level_max``, and a ceiling lowered between frames leaves the stored
levels as they are until each zone's next update. At its reset value the
ceiling limits nothing.

``level_max`` is release 1.4's. The base of release 1.4, whose RTL and layout
the repository's own sources build, lacks it and takes a configuration write
to 0x5E as it takes any other unused address. The change lives in ``eco/``
as patches on the base's RTL, model and benches, and in the patched layout
that ``make eco`` builds, which is the block you receive.

Output streams
--------------

Each frame gives 512 beats on ``level_`` and 1,024 beats on ``field_``, each
stream ending with ``tlast`` on its last beat. The two streams are
independent. Either may be stalled by its ``tready`` for as long as you like
without losing data. From a frame's first beat to its last, ``tvalid`` stays
high, so a stream sends a beat on every cycle in which its ``tready`` is high.

Level beat ``m`` carries zones ``4m`` to ``4m+3`` in raster order (zone ``z``
is row ``z / 64``, column ``z mod 64``). Zone ``4m+s`` is in bits
``16s+15:16s`` as ``{6'b0, level[9:0]}``.

Field beat ``n`` carries blocks ``2n`` (bits 31:0) and ``2n+1`` (bits 63:32),
each as ``{4'b0, gain[11:0], backlight[15:0]}``.

The values are those after the frame's last update pass. The field is the
backlight and gain of the levels that the same frame streams.

Order and timing
----------------

====================================================  =====================================================
situation                                             outcome
====================================================  =====================================================
histogram frame received, optimizer busy              the frame waits in its buffer. It starts once the
                                                      previous frame has read all its output words
both histogram buffers hold frames, a third legal     the header is accepted, then ``hist_tready`` stays
histogram header without ``hist_tlast`` arrives       low until a buffer is free
configuration header without ``hist_tlast`` while a   the header is accepted, then ``hist_tready`` stays
received frame waits to start                         low until that frame has started, so the packet
                                                      applies to the frames after it in the stream
configuration packet while a frame runs, with no      written into the shadow registers at once. The
frame waiting                                         running frame keeps its active configuration
configuration packet during streaming                 as above. It applies to the next frame
back-pressure on one output                           that stream stops, the other goes on. The next frame
                                                      starts only after both streamers have read the
                                                      previous frame's words, so a long stall delays it
first frame after reset                               every zone's level and filter history is set to
                                                      ``level_init`` of that frame's configuration before
                                                      its first pass
====================================================  =====================================================

The verification document gives, for each lane count, the cycles that a frame
takes from its header to its last output beat with both outputs always ready
(Verification, *Results*). The delivered block has 6 lanes.

Reset
-----

``rst_n`` asserts asynchronously and must stay low for at least 4 cycles of
``clk``. It releases through a two-stage synchronizer, so the block leaves
reset on the second rising edge of ``clk`` after ``rst_n`` rises.

While the block is in reset, ``hist_tready``, ``level_tvalid`` and
``field_tvalid`` are low, so no transfer completes. ``hist_tready`` is high in
the first cycle after reset ends, and a header offered then is accepted.

A reset clears both histogram buffers, the shadow and active registers (to
their reset values), the zone state flag and both output streams. A frame cut
by reset in any phase is lost. A packet cut on ``hist_`` is lost. From the
first beat after reset the decoder applies the packet rules, so a beat of the
cut packet that is not a legal header is dropped up to its ``hist_tlast``, and
one that reads as a legal header starts that packet. An output stream cut by
reset stops without ``tlast``. The next beat on that stream after reset is the
first beat of the next frame.

Scan
----

With ``scan_en`` high, every register except the reset synchronizer's first
stage shifts from ``scan_in[k]`` to ``scan_out[k]`` along chain ``k``, at up to
200 MHz. The scan flops have only an inverted output, so a bit is inverted
once for every flop that it passes, and a chain of odd length returns the
pattern inverted. The chain lengths are listed with the layout.
