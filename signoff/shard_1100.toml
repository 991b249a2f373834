include = ["signoff/shard_1100.limits.toml", "signoff/shard.common.toml"]

# Both modes read the core period of this grade
[[mode]]
name = "func"
sdc = ["constraints/shard.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shard.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# Macro power at 1.1 GHz: the specification's 3 mW per 256x128 at 1.0 GHz, scaled with the clock to 3.3 mW, less
# the 3.12 mW that the Liberty view draws at 0.909 ns (its 2.84 mW at 1.0 GHz, scaled alike). The 256x64's view
# stays above its scaled 2.2 mW and gets nothing.
[power]
# The workload runs the core clock at this grade's period
workload = "test=workload +period_ns=0.909"
macro_mw.fakeram_256x128 = 0.18
