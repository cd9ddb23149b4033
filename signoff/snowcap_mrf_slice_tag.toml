# SNOWCAP-MRF sign-off of the ECO slice_tag

include = ["signoff/snowcap_mrf.limits.toml", "signoff/snowcap_mrf.common.toml"]
design = "build/eco/slice_tag/design.json"

[files]
synth = "build/flow/results/asap7/snowcap_mrf/slice_tag/1_2_yosys.v"
odb = "build/flow/results/asap7/snowcap_mrf/slice_tag/6_final.odb"
gds = "build/flow/results/asap7/snowcap_mrf/slice_tag/6_final.gds"

# The ECO starts from release 1.1's routed and repaired layout, and keeps its pins, outline, tree and placement
[frozen]
start = "build/flow/results/asap7/snowcap_mrf/base_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the parent floorplans and times the block with release 1.1's pins, outline, placement and clock tree"

# Four AND gates, one in front of each tag-valid flop, and nothing else placed, moved, resized or removed
[[goal]]
figure = "cells_added"
min = 4
max = 4

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The trial ECO routed the 12 changed nets and 2 held nets that its first round named in its violations
[[goal]]
figure = "nets_rerouted"
max = 14
