# ECO A (write-starvation guard), built on the frozen base's final database
[frozen]
start = "build/ptm/start.odb"
keep = ["clock_tree", "outline", "pins", "pin_order"]
# the change list's 2 new flip-flops, each on an existing leaf net of the tree beside a register of its logic
except = [
  "u_arbiter.write_loss_count[0]_reg",
  "u_arbiter.write_loss_count[1]_reg",
]
reason = "the revision is a functional ECO of the frozen base: its clock tree, outline, pins and pin order stay as the base has them; the clock tree's sinks differ only by the 2 new flip-flops, which join existing leaf nets (the stage checks that no other clock net or tree cell changed)"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 500
