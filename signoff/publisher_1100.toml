include = ["signoff/publisher_1100.limits.toml", "signoff/publisher.bumps.toml", "signoff/publisher.common.toml"]

# The 1.1 GHz shard run, whose power each shard instance counts
[vars]
shard_run = "build/signoff/shard_1100"

# Both modes read the core period of this grade
[[mode]]
name = "func"
sdc = ["constraints/publisher.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/publisher.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# Gap-fill SRAM power at 1.1 GHz: the specification's 5 mW per 256x256, scaled with the clock to 5.5 mW, less the
# 3.66 mW that the Liberty view draws at 0.909 ns (its 3.33 mW at 1.0 GHz, scaled alike)
[power]
# The workload runs the core clock at this grade's period
workload = "test=workload +period_ns=0.909"
macro_mw.fakeram7_256x256 = 1.84
