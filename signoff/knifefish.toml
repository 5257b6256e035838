include = ["signoff/knifefish.limits.toml", "signoff/knifefish.common.toml"]
design = "design.json"
# the front-end part of the kit's extra rules ran past 180 minutes at patience 3 (R53)
patience = 8

# modes, func first, at the grade's core period
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]
vars = { CORE_PERIOD = "8.333" }
