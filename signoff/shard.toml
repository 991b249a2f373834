include = ["signoff/shard.limits.toml", "signoff/shard.common.toml"]

# Both modes read the core period of this grade
[[mode]]
name = "func"
sdc = ["constraints/shard.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shard.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# Macro power for the drop analysis: the specification's 3 mW per 256x128 as the macro's whole power. Its Liberty
# view already draws 2.84 mW an instance in the workload at TT, so only the difference is added. The 256x64's
# view draws 2.83 mW, above the specification's 2 mW, and is left as it is, since an addition must be positive.
[power]
macro_mw.fakeram_256x128 = 0.16
