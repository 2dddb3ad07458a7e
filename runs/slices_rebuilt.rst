Slice placement on a rebuilt netlist
====================================

The slice placement must match every intended register of a rebuilt netlist
and nothing else. To show it, the current RTL was synthesized again at
``LANES`` = 8 in a build folder of its own and taken through the floorplan,
global placement with the slices, and placement. A copy of that netlist with
one intended register renamed was then taken through the floorplan and global
placement, where it must fail. The figures below are from these runs.

Commands
--------

::

    make place LANES=8 SYNTH_DIR=build/handoff_lanes8 LAYOUT_DIR=build/handoff_lanes8
    make check-slices LANES=8 SYNTH_DIR=build/handoff_lanes8 LAYOUT_DIR=build/handoff_lanes8

    mkdir -p build/handoff_lanes8/renamed
    sed 's/\\g_lane\[5\]\.u_lane\.histogram_q\[17\]\$_DFFE_PP_ /\\g_lane[5].u_lane.histogram_q[64]$_DFFE_PP_ /' \
      build/handoff_lanes8/synth.v > build/handoff_lanes8/renamed/synth.v
    make global LANES=8 SYNTH_DIR=build/handoff_lanes8/renamed LAYOUT_DIR=build/handoff_lanes8/renamed \
      -o build/handoff_lanes8/renamed/synth.v

The ``-o`` keeps make from synthesizing the renamed netlist again. The new
name keeps the register in lane 5 and in the same unit, so the floorplan and
the channel regions treat it as before, and the lane still has 64 registers
that the pattern matches. Only the check that every bit from 0 to 63 is
present can catch it.

Rebuilt netlist
---------------

Synthesis took 9 s and the three layout stages 68 s on four threads::

    synthesis: 100205 standard cells, 16320 flops, standard-cell area 14353.4 um2
    floorplan: core 289.602 x 193.050 um (715 rows of 5363 sites), utilization 62.97%, aspect 1.500
    slices: 1024 capture and 512 lane histogram registers placed and fixed
    report: 110858 cells, 16320 flops, 13.6% SLVT

The slice check on the placed database passed::

    check: 1536 registers intended at LANES=8
    check: ok   slices.tsv holds 1536 sites, 0 intended registers missing , 0 others
    check: ok   the query matched 1536 registers: 0 intended missing , 0 others , 0 with copies
    check: ok   every register within 1 um of its site, worst 0.000 um, 0 farther
    check: ok   capture registers within 0.135 um of their rd_out pin heights (0.3 allowed)
    check: ok   capture registers within 2.296 um of their macro's pin edge (3 allowed)
    PASS: check_slices

Renamed register
----------------

The floorplan of the renamed copy was the same as above. Global placement
stopped in the slice script within 5 s, and make failed::

    slices: lane 5 histogram_q[17] is missing
    make: *** [Makefile:63: build/handoff_lanes8/renamed/global.odb] Error 1

Hand-off form
-------------

The hand-off views contain the slice script with a set-up of its own
(``views/slices/place_slices.tcl``), which takes the floorplanned database that
is already loaded. It was run on the floorplans above and on the floorplan of
``build/baseline``, and each ``slices.tsv`` it wrote was compared with the
flow's own by ``cmp``. With OpenROAD the floorplan was read from its DEF::

    LANES=8 SLICES_DIR=build/handoff_lanes8/integrator/openroad \
      FLOORPLAN_DEF=build/handoff_lanes8/floorplan.def \
      openroad -exit -no_init -no_splash build/handoff_lanes8/integrator/run_openroad.tcl

where ``run_openroad.tcl`` held::

    set lef /opt/orfs/flow/platforms/asap7/lef
    foreach file {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
                  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} { read_lef $lef/$file }
    read_def $::env(FLOORPLAN_DEF)
    source build/handoff_lab/views/slices/place_slices.tcl

The other runs read the floorplan database directly in the layout tool
(``read_db``, then the same ``source``).

====================================  ======  ==============================================  ==========
floorplan                             LANES   slice script's report                           slices.tsv
====================================  ======  ==============================================  ==========
rebuilt netlist, layout tool          8       1024 capture and 512 lane histogram registers   identical
rebuilt netlist, OpenROAD from DEF    8       1024 capture and 512 lane histogram registers   identical
``build/baseline``, layout tool       6       1024 capture and 384 lane histogram registers   identical
renamed copy, layout tool             8       lane 5 histogram_q[17] is missing               none
====================================  ======  ==============================================  ==========

Not checked
-----------

The rebuilt netlist was not routed, so the slice check ran on the placed
database only. The renamed copy stopped at global placement, so the slice
check never read it. One kind of rename was tried, a bit index past the
register's width. A name outside the pattern (``histogram_r``, say) lowers
the count and fails the count check earlier in the same script, but that was
not run.
