include = ["signoff/dcr.limits.toml", "signoff/dcr_bumps.toml", "signoff/dcr_common.toml"]
design = "eco/design.json"

[files]
synth = "build/dcr_eco/1_synth.v"
odb = "build/dcr_eco/final.odb"
gds = "build/dcr_eco/final.gds"

# power over the stream of the workload run only
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the routed base is the start: the patch may add cells and rewire, and moves nothing that was placed
[frozen]
start = "build/dcr/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["chirp.second_trigger_reg", "registers.triangle_reg"]
reason = "the ECO adds the toggle and the TRIANGLE flop on existing clock leaves; the patch rectifies the changed registers' inputs at existing nets, so no gate of the old cones is left dead and none is removed (build/dcr_eco/reports/eco_removed.txt lists what a sweep removes)"

# instances added or moved
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 400
