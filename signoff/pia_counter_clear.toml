include = ["signoff/pia.limits.toml", "signoff/pia.common.toml"]
design = "build/counter_clear/src/design.json"

# Release 1.2: the counter clear, made as an ECO on release 1.1's final database
[files]
synth = "build/counter_clear/1_synth.v"
odb = "build/counter_clear/9_final.odb"
gds = "build/counter_clear/9_final.gds"

# The ECO only adds cells (eco_clear_* for the splice, eco_hold_* for any hold repair) and swaps
# thresholds, so it removes and moves no start cell and adds no flop, and nothing here is excepted.
# Sign-off fails an exception that matches no change, as eco_* did on the trial X21.
[frozen]
start = "build/pia/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO BUDGET
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_moved"
max = 0

# The release's abstract and timing models, written by make views with the ECO's settings
[[rebuilt]]
committed = "views/counter_clear/pia.lef"
built = "build/counter_clear/handoff/pia.lef"

[[rebuilt]]
committed = "views/counter_clear/*.lib"
built = "build/counter_clear/handoff/*.lib"
