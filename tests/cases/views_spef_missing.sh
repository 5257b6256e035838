# must fail: view knifefish.fast.spef
# the fast corner's parasitics not written
rm knifefish.fast.spef
