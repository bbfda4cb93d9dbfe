include = ["signoff/dcr.limits.toml", "signoff/dcr_bumps.toml", "signoff/dcr_common.toml"]
design = "design.json"

[files]
synth = "build/dcr/1_synth.v"
odb = "build/dcr/final.odb"
gds = "build/dcr/final.gds"

# power while idle: the workload run's last stretch, from three sample cycles after CTRL.RUN falls in the sample
# domain (10,211.5 ns), once every idle gate has closed, to the run's end (10,304.35 ns). both clocks run, the
# bench drives random ADC data and triggers, and reads STATUS and INFO over the register port
[power]
workload = "test=workload"
from_ns = 10214.2
to_ns = 10304.0
