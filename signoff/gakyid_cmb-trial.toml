# ONE-BUFFER TRIAL OF THE ECO ROUTING STEP (make eco-trial)
design = "design.json"

[frozen]
start = "build/orfs/results/ihp-sg13g2/gakyid_cmb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "one-buffer trial of the ECO's routing step"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 300
