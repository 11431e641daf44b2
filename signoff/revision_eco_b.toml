# ECO B (left-border clamp), built on the frozen base's final database
[frozen]
start = "build/ptm/start.odb"
keep = ["clock_tree", "outline", "pins", "pin_order"]
# the change list's 52 new flip-flops, each on an existing leaf net of the tree beside a register of its logic
except = [
  "gen_port[0].u_agu.control_masked[20]_reg",
  "gen_port[0].u_agu.control_masked[4]_reg",
  "gen_port[0].u_agu.control_masked[6]_reg",
  "gen_port[0].u_agu.control_stage[3][20]_reg",
  "gen_port[0].u_agu.control_stage[4][20]_reg",
  "gen_port[0].u_agu.control_stage[5][20]_reg",
  "gen_port[0].u_agu.slot[120]_reg",
  "gen_port[0].u_agu.slot[121]_reg",
  "gen_port[0].u_agu.slot[193]_reg",
  "gen_port[0].u_agu.slot[252]_reg",
  "gen_port[0].u_agu.slot[253]_reg",
  "gen_port[0].u_agu.slot[61]_reg",
  "gen_port[0].u_align.control_q[20]_reg",
  "gen_port[1].u_agu.control_masked[20]_reg",
  "gen_port[1].u_agu.control_masked[4]_reg",
  "gen_port[1].u_agu.control_masked[6]_reg",
  "gen_port[1].u_agu.control_stage[3][20]_reg",
  "gen_port[1].u_agu.control_stage[4][20]_reg",
  "gen_port[1].u_agu.control_stage[5][20]_reg",
  "gen_port[1].u_agu.slot[120]_reg",
  "gen_port[1].u_agu.slot[121]_reg",
  "gen_port[1].u_agu.slot[193]_reg",
  "gen_port[1].u_agu.slot[252]_reg",
  "gen_port[1].u_agu.slot[253]_reg",
  "gen_port[1].u_agu.slot[61]_reg",
  "gen_port[1].u_align.control_q[20]_reg",
  "gen_port[2].u_agu.control_masked[20]_reg",
  "gen_port[2].u_agu.control_masked[4]_reg",
  "gen_port[2].u_agu.control_masked[6]_reg",
  "gen_port[2].u_agu.control_stage[3][20]_reg",
  "gen_port[2].u_agu.control_stage[4][20]_reg",
  "gen_port[2].u_agu.control_stage[5][20]_reg",
  "gen_port[2].u_agu.slot[120]_reg",
  "gen_port[2].u_agu.slot[121]_reg",
  "gen_port[2].u_agu.slot[193]_reg",
  "gen_port[2].u_agu.slot[252]_reg",
  "gen_port[2].u_agu.slot[253]_reg",
  "gen_port[2].u_agu.slot[61]_reg",
  "gen_port[2].u_align.control_q[20]_reg",
  "gen_port[3].u_agu.control_masked[20]_reg",
  "gen_port[3].u_agu.control_masked[4]_reg",
  "gen_port[3].u_agu.control_masked[6]_reg",
  "gen_port[3].u_agu.control_stage[3][20]_reg",
  "gen_port[3].u_agu.control_stage[4][20]_reg",
  "gen_port[3].u_agu.control_stage[5][20]_reg",
  "gen_port[3].u_agu.slot[120]_reg",
  "gen_port[3].u_agu.slot[121]_reg",
  "gen_port[3].u_agu.slot[193]_reg",
  "gen_port[3].u_agu.slot[252]_reg",
  "gen_port[3].u_agu.slot[253]_reg",
  "gen_port[3].u_agu.slot[61]_reg",
  "gen_port[3].u_align.control_q[20]_reg",
  # the change list's 68 renames (rename_instance in its changes.txt): flip-flops that stay in
  # place on their leaf, under the names that the resynthesis gives them; each counts as a sink
  # removed under its old name and added under its new one
  "gen_port[0].u_agu.$148.left[16]_reg",
  "gen_port[0].u_agu.$159.left[16]_reg",
  "gen_port[0].u_agu.$148.left[17]_reg",
  "gen_port[0].u_agu.$159.left[17]_reg",
  "gen_port[0].u_agu.$148.left[18]_reg",
  "gen_port[0].u_agu.$159.left[18]_reg",
  "gen_port[0].u_agu.$148.left[19]_reg",
  "gen_port[0].u_agu.$159.left[19]_reg",
  "gen_port[0].u_agu.$148.left[1]_reg",
  "gen_port[0].u_agu.$159.left[1]_reg",
  "gen_port[0].u_agu.$148.left[20]_reg",
  "gen_port[0].u_agu.$159.left[20]_reg",
  "gen_port[0].u_agu.$148.left[21]_reg",
  "gen_port[0].u_agu.$159.left[21]_reg",
  "gen_port[0].u_agu.$148.left[22]_reg",
  "gen_port[0].u_agu.$159.left[22]_reg",
  "gen_port[0].u_agu.$148.left[23]_reg",
  "gen_port[0].u_agu.$159.left[23]_reg",
  "gen_port[0].u_agu.$273.left[16]_reg",
  "gen_port[0].u_agu.$284.left[16]_reg",
  "gen_port[0].u_agu.$273.left[17]_reg",
  "gen_port[0].u_agu.$284.left[17]_reg",
  "gen_port[0].u_agu.$273.left[18]_reg",
  "gen_port[0].u_agu.$284.left[18]_reg",
  "gen_port[0].u_agu.$273.left[19]_reg",
  "gen_port[0].u_agu.$284.left[19]_reg",
  "gen_port[0].u_agu.$273.left[1]_reg",
  "gen_port[0].u_agu.$284.left[1]_reg",
  "gen_port[0].u_agu.$273.left[20]_reg",
  "gen_port[0].u_agu.$284.left[20]_reg",
  "gen_port[0].u_agu.$273.left[21]_reg",
  "gen_port[0].u_agu.$284.left[21]_reg",
  "gen_port[0].u_agu.$273.left[22]_reg",
  "gen_port[0].u_agu.$284.left[22]_reg",
  "gen_port[1].u_agu.$148.left[16]_reg",
  "gen_port[1].u_agu.$159.left[16]_reg",
  "gen_port[1].u_agu.$148.left[17]_reg",
  "gen_port[1].u_agu.$159.left[17]_reg",
  "gen_port[1].u_agu.$148.left[18]_reg",
  "gen_port[1].u_agu.$159.left[18]_reg",
  "gen_port[1].u_agu.$148.left[19]_reg",
  "gen_port[1].u_agu.$159.left[19]_reg",
  "gen_port[1].u_agu.$148.left[1]_reg",
  "gen_port[1].u_agu.$159.left[1]_reg",
  "gen_port[1].u_agu.$148.left[20]_reg",
  "gen_port[1].u_agu.$159.left[20]_reg",
  "gen_port[1].u_agu.$148.left[21]_reg",
  "gen_port[1].u_agu.$159.left[21]_reg",
  "gen_port[1].u_agu.$148.left[22]_reg",
  "gen_port[1].u_agu.$159.left[22]_reg",
  "gen_port[1].u_agu.$148.left[23]_reg",
  "gen_port[1].u_agu.$159.left[23]_reg",
  "gen_port[1].u_agu.$273.left[16]_reg",
  "gen_port[1].u_agu.$284.left[16]_reg",
  "gen_port[1].u_agu.$273.left[17]_reg",
  "gen_port[1].u_agu.$284.left[17]_reg",
  "gen_port[1].u_agu.$273.left[18]_reg",
  "gen_port[1].u_agu.$284.left[18]_reg",
  "gen_port[1].u_agu.$273.left[19]_reg",
  "gen_port[1].u_agu.$284.left[19]_reg",
  "gen_port[1].u_agu.$273.left[1]_reg",
  "gen_port[1].u_agu.$284.left[1]_reg",
  "gen_port[1].u_agu.$273.left[20]_reg",
  "gen_port[1].u_agu.$284.left[20]_reg",
  "gen_port[1].u_agu.$273.left[21]_reg",
  "gen_port[1].u_agu.$284.left[21]_reg",
  "gen_port[1].u_agu.$273.left[22]_reg",
  "gen_port[1].u_agu.$284.left[22]_reg",
  "gen_port[2].u_agu.$148.left[16]_reg",
  "gen_port[2].u_agu.$159.left[16]_reg",
  "gen_port[2].u_agu.$148.left[17]_reg",
  "gen_port[2].u_agu.$159.left[17]_reg",
  "gen_port[2].u_agu.$148.left[18]_reg",
  "gen_port[2].u_agu.$159.left[18]_reg",
  "gen_port[2].u_agu.$148.left[19]_reg",
  "gen_port[2].u_agu.$159.left[19]_reg",
  "gen_port[2].u_agu.$148.left[1]_reg",
  "gen_port[2].u_agu.$159.left[1]_reg",
  "gen_port[2].u_agu.$148.left[20]_reg",
  "gen_port[2].u_agu.$159.left[20]_reg",
  "gen_port[2].u_agu.$148.left[21]_reg",
  "gen_port[2].u_agu.$159.left[21]_reg",
  "gen_port[2].u_agu.$148.left[22]_reg",
  "gen_port[2].u_agu.$159.left[22]_reg",
  "gen_port[2].u_agu.$148.left[23]_reg",
  "gen_port[2].u_agu.$159.left[23]_reg",
  "gen_port[2].u_agu.$273.left[16]_reg",
  "gen_port[2].u_agu.$284.left[16]_reg",
  "gen_port[2].u_agu.$273.left[17]_reg",
  "gen_port[2].u_agu.$284.left[17]_reg",
  "gen_port[2].u_agu.$273.left[18]_reg",
  "gen_port[2].u_agu.$284.left[18]_reg",
  "gen_port[2].u_agu.$273.left[19]_reg",
  "gen_port[2].u_agu.$284.left[19]_reg",
  "gen_port[2].u_agu.$273.left[1]_reg",
  "gen_port[2].u_agu.$284.left[1]_reg",
  "gen_port[2].u_agu.$273.left[20]_reg",
  "gen_port[2].u_agu.$284.left[20]_reg",
  "gen_port[2].u_agu.$273.left[21]_reg",
  "gen_port[2].u_agu.$284.left[21]_reg",
  "gen_port[2].u_agu.$273.left[22]_reg",
  "gen_port[2].u_agu.$284.left[22]_reg",
  "gen_port[3].u_agu.$148.left[16]_reg",
  "gen_port[3].u_agu.$159.left[16]_reg",
  "gen_port[3].u_agu.$148.left[17]_reg",
  "gen_port[3].u_agu.$159.left[17]_reg",
  "gen_port[3].u_agu.$148.left[18]_reg",
  "gen_port[3].u_agu.$159.left[18]_reg",
  "gen_port[3].u_agu.$148.left[19]_reg",
  "gen_port[3].u_agu.$159.left[19]_reg",
  "gen_port[3].u_agu.$148.left[1]_reg",
  "gen_port[3].u_agu.$159.left[1]_reg",
  "gen_port[3].u_agu.$148.left[20]_reg",
  "gen_port[3].u_agu.$159.left[20]_reg",
  "gen_port[3].u_agu.$148.left[21]_reg",
  "gen_port[3].u_agu.$159.left[21]_reg",
  "gen_port[3].u_agu.$148.left[22]_reg",
  "gen_port[3].u_agu.$159.left[22]_reg",
  "gen_port[3].u_agu.$148.left[23]_reg",
  "gen_port[3].u_agu.$159.left[23]_reg",
  "gen_port[3].u_agu.$273.left[16]_reg",
  "gen_port[3].u_agu.$284.left[16]_reg",
  "gen_port[3].u_agu.$273.left[17]_reg",
  "gen_port[3].u_agu.$284.left[17]_reg",
  "gen_port[3].u_agu.$273.left[18]_reg",
  "gen_port[3].u_agu.$284.left[18]_reg",
  "gen_port[3].u_agu.$273.left[19]_reg",
  "gen_port[3].u_agu.$284.left[19]_reg",
  "gen_port[3].u_agu.$273.left[1]_reg",
  "gen_port[3].u_agu.$284.left[1]_reg",
  "gen_port[3].u_agu.$273.left[20]_reg",
  "gen_port[3].u_agu.$284.left[20]_reg",
  "gen_port[3].u_agu.$273.left[21]_reg",
  "gen_port[3].u_agu.$284.left[21]_reg",
  "gen_port[3].u_agu.$273.left[22]_reg",
  "gen_port[3].u_agu.$284.left[22]_reg",
]
reason = "the revision is a functional ECO of the frozen base: its clock tree, outline, pins and pin order stay as the base has them; the clock tree's sinks differ only by the 52 new flip-flops, which join existing leaf nets, and by the 68 flip-flops renamed in place to the resynthesis's names (the stage checks that no other clock net or tree cell changed)"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 500
