First placements
================

The first netlists of the full RTL were taken through the floorplan and
placement at 8 lanes, then at 6 once the lane count was chosen. Each run used
the slow corner with 5% OCV derates, 10% on the SRAMs, 21 ps setup
uncertainty and ideal clocks.

Cause and fix
-------------

The first two placements at 8 lanes missed setup. Both worst paths were
chains of the single full-adder cell inside the gain lane, first from the
product carry registers into the adder tree and then from the window's west
broadcast copy into the product sums. The lane RTL was still being finished
between these runs (its final form keeps each product as a carry-save pair
and reduces the 15 rows in 3:2 steps), so the runs do not separate the effect
of the RTL from that of the next change. The placer's target density was then
raised from 0.70 to 0.80, which kept the lane channels compact, and the
design met setup.

Barring the full-adder cell in synthesis also met timing, but it raised the
count to about 130,000 cells at 8 lanes, which is beyond what the sign-off
command fits on this machine, so the cell stays allowed.

=======================  =====  ========  =============
run                      LANES  WNS (ps)  cells placed
=======================  =====  ========  =============
first RTL, density 0.70  8      -111      about 107,900
later RTL, density 0.70  8      -79       about 107,900
later RTL, density 0.80  8      +19.5     106,437
6 lanes, density 0.80    6      +34.8     86,109
=======================  =====  ========  =============

At 6 lanes the worst path is the clip-energy stage of lane 0, from
``code_pair_q[0]`` to ``excess_q[0][14]``, with 624.8 ps of arrival against a
required time of 659.6 ps. The next is the configuration register
``u_config.active_q[61]`` into the step register of an updater, at +38.6 ps.

A global route taken outside the flow showed 3,318 gcells over the capacity
as reduced by the layer adjustments and none over the real capacity, nearly
all of it horizontal over the state columns and the H1 and H2 columns. That
was the first sign of the M6 shortage over the macros.
