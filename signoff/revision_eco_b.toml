# ECO B (left-border clamp), built on the frozen base's final database
[frozen]
start = "build/ptm/start.odb"
keep = ["clock_tree", "outline", "pins", "pin_order"]
reason = "the revision is a functional ECO of the frozen base: its clock tree, outline, pins and pin order stay as the base has them"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 500
