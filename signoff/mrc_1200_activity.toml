# Power on another run of the testbench
# Sign-off's power check on the part's own layout and settings, with the bench run named
# by -D activity (for example test=frames, or test=pauses,seed=3 as the run list gives it).
include = "signoff/mrc_1200.toml"

[vars]
activity = "test=workload"

[power]
workload = "$activity"
