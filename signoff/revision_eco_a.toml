# ECO A (write-starvation guard), built on the frozen base's final database
[frozen]
start = "build/ptm/start.odb"
keep = ["clock_tree", "outline", "pins", "pin_order"]
# the change list's 14 new flip-flops, each on an existing leaf net of the tree beside a register of its logic
except = [
  "u_arbiter.write_loss_count[0]_reg",
  "u_arbiter.write_loss_count[1]_reg",
  "u_arbiter.loss_age[0]_reg",
  "u_arbiter.loss_age[1]_reg",
  "u_arbiter.loss_age[2]_reg",
  "u_arbiter.loss_age[3]_reg",
  "u_arbiter.loss_age[4]_reg",
  "u_arbiter.loss_age[5]_reg",
  "u_arbiter.loss_age[6]_reg",
  "u_arbiter.loss_age[7]_reg",
  "u_arbiter.loss_age[8]_reg",
  "u_arbiter.loss_age[9]_reg",
  "u_arbiter.loss_age[10]_reg",
  "u_arbiter.loss_age[11]_reg",
]
reason = "the revision is a functional ECO of the frozen base: its clock tree, outline, pins and pin order stay as the base has them; the clock tree's sinks differ only by the 14 new flip-flops, which join existing leaf nets (the stage checks that no other clock net or tree cell changed)"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 500
