# gbb_capture_fix as signed off, with power taken over the replay window of the workload run alone (--only power)
include = ["signoff/gbb_capture_fix.toml"]

[power]
from_ns = "replay_start_ns"
to_ns = "replay_end_ns"
