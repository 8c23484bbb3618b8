# TREE SETTINGS
# BUFx12 stages with a BUFx24 at the root: the tree builder's own pick was BUFx24 for every stage, 1,785 of them in
# the lane (591 um2), where BUFx12 gives 485 um2 and the same insertion. Latency between the gated and free
# branches is balanced after the tree from the registers' own arrivals (post_cts.tcl), so the builder inserts no
# delay buffers of its own. The cts step reads CTS_ARGS after this hook. CTS_ROOT_BUFFER, where a level's
# tree.tcl sets it, replaces the root's BUFx24: the tree builder also uses the root buffer for the fan-out buffers
# of each gated subtree, which in the lane drive about nine registers each.
set level_tree $::env(FLOW_ROOT)/flow/$::env(DESIGN_NAME)/tree.tcl
if {[file exists $level_tree]} {
  source $level_tree
}
set root_buffer BUFx24_ASAP7_75t_L
if {[info exists ::env(CTS_ROOT_BUFFER)] && $::env(CTS_ROOT_BUFFER) ne ""} {
  set root_buffer $::env(CTS_ROOT_BUFFER)
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -delay_buffer_derate 0 \
  -buf_list BUFx12_ASAP7_75t_L -root_buf $root_buffer]

# CLOCK GATES SIZED FOR THEIR TREES
# Each gate drives the root of a subtree. As ICGx1 that stage took 62 ps at SS, against 24 ps for a tree
# buffer, and the free branches were padded to match it. ICGx3 drives the subtree root as a buffer stage does.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    replace_cell [$inst getName] ICGx3_ASAP7_75t_L
  }
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers.
# Their clock pins are taken off here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
