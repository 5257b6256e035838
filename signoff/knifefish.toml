include = ["signoff/knifefish.limits.toml", "signoff/knifefish.common.toml"]
design = "design.json"
# patience 8, which allows each KLayout run of the decks 1,440 minutes and multiplies every other time-out too:
# the front-end part of the kit's extra rules had not finished after sign-off's 180-minute time-out (R53)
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
