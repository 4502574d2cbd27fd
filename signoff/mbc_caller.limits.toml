# Caller partition, revision A0
include = "signoff/mbc_caller_base.limits.toml"

# setup and hold uncertainty and the data-net transition limit of A0
[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "clk"
modes = ["func"]
uncertainty_ns = [0.005, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.005, 0.028]
