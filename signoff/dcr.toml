include = ["signoff/dcr.limits.toml", "signoff/dcr_bumps.toml", "signoff/dcr_common.toml"]
design = "design.json"

[files]
synth = "build/dcr/1_synth.v"
odb = "build/dcr/final.odb"
gds = "build/dcr/final.gds"

# power over the stream of the workload run only
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# a saturation flag that survives a reset or a stop shows in STATUS only through the status bench
[[fault]]
name = "sat_set_held"
patch = "tests/faults/sat_set_held.patch"
command = "make status_bench"
says = "004 reads 00000002, expected 00000000"
