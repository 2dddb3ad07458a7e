# Synthesis of an ECO patch onto the spare cell types

set top $::env(PATCH_TOP)
set out_dir $::env(PATCH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the spare types alone, from the Liberty subset that the recipe writes
# The subset's areas price each type by how few of it a spare module holds, so that the patch takes its
# types in about the module's proportions. DFFHQNx1 stands in for the spare scan flop, which has the same
# clock, data and inverted output pins.
read_liberty {*}[lsort [glob $::env(PATCH_LIB_DIR)/*.lib]]

# Keep the registers under their names and polarity, with no tie cells or port buffers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_port_buffer -none

# Read the patch with the parameters that the layout asks for
read_rtl -top $top {*}[concat {*}[lmap parameter $::env(PATCH_PARAMETERS) { list -parameter $parameter }]] $::env(PATCH_RTL)
link_design $top
read_sdc $::env(PATCH_SDC)

# Build for area where the patch maps onto spares, and for the SDC's timing where it takes new cells
set goal [expr {[info exists ::env(PATCH_GOAL)] ? $::env(PATCH_GOAL) : "area"}]
synthesize -effort high -goal $goal
write_netlist -flat $out_dir/patch.v

# Report the cells and the paths
report_cell_usage -flat > $out_dir/patch_cells.rpt
report_checks -path_count 5 -digits 1 > $out_dir/patch_paths.rpt
