# TREE STAGE OF THE LANE
# Sourced by the tree stage's first hook (flow/common/pre_cts.tcl), and one of that stage's hooks, so that a change
# here restarts the lane at its clock tree.
#
# The tree builder puts its root buffer at every fan-out stage of each subtree. As BUFx24, on the lane's gated
# subtrees of 32 to 128 registers, each drove some nine registers: 534 BUFx24, 233.6 um2. Hold repair after the
# tree takes the buffer with the most hold delay per area among the cells free to use, which the platform's list
# leaves as BUFx2 (3,792 of them, 276.4 um2); the HB*xp67 delay cells give about twice BUFx2's hold delay for
# BUFx4's area. From the same placed database, with both, the lane read 57.4% at global route against 58.6%, with
# setup -1.59 against -1.39 ps and hold +10.02 against +9.42 ps on the flow's estimate (runs/lane_closure.rst,
# section Delay cells and smaller fan-out buffers).
set ::env(CTS_ROOT_BUFFER) BUFx12_ASAP7_75t_L
set ::env(HOLD_BUFFER_CELLS) {HB*xp67_ASAP7_75t_L}
