include = ["signoff/pdcch_part.limits.toml", "signoff/pdcch_part.common.toml"]

# POWER CASE
# The higher of sustained decode and all-macro MBIST, counted alike (doc/spec.rst, Register file
# clocks): the workload run from the edge that takes the first soft bit to the edge that takes the last
# record (18,296 cycles).
[power]
workload = "test=workload,case=workload,decode_cycles_max=18296"
from_ns = 5180
to_ns = 23475
