# gbb_lp as signed off, with power taken over the replay window of the workload run alone
# Run it with --only power. An including file can not rename the level, so its report is named
# gbb_lp, and a whole run would be held to gbb_lp's recorded figures.
include = ["signoff/gbb_lp.toml"]

[power]
from_ns = "replay_start_ns"
to_ns = "replay_end_ns"
