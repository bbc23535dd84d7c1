# gbb_metal as signed off, with power taken over the replay window of the workload run alone
include = ["signoff/gbb_metal.toml"]

[power]
from_ns = "replay_start_ns"
to_ns = "replay_end_ns"
