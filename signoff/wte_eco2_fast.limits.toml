# warp trace encoder, specification limits of release 2.5 at the 1.1 GHz speed grade
# The fast grade's limits and the metal-only limits of release 2.5 both hold.
include = ["signoff/wte_fast.limits.toml", "signoff/wte_eco2.limits.toml"]
