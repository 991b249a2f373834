include = ["signoff/publisher.limits.toml", "signoff/publisher.bumps.toml", "signoff/publisher.common.toml"]

# The 1.0 GHz shard run, whose power each shard instance counts
[vars]
shard_run = "build/signoff/shard"

# Both modes read the core period of this grade
[[mode]]
name = "func"
sdc = ["constraints/publisher.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/publisher.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# Gap-fill SRAM power: the specification's 5 mW per 256x256 as the macro's whole power. Its Liberty view already
# draws 3.33 mW an instance in the workload at TT, so only the difference is added. The bump sites and their feed
# points come from scripts/bump_plan.py, in signoff/publisher.bumps.toml.
[power]
macro_mw.fakeram7_256x256 = 1.67
