include = ["signoff/pdcch_part.limits.toml", "signoff/pdcch_part.common.toml"]

# POWER CASE
# All-macro MBIST, the lower case: the first March C- of the MBIST run, from its first to its last
# cycle with bist_en (9,037 cycles). Run with --only power,ir.
[power]
workload = "test=mbist,case=basic"
from_ns = 3197
to_ns = 12233
