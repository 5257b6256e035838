# must fail: sdc func
# the func constraints without their clock-crossing bounds
sed -i '/^set_max_delay/d' sdc/knifefish.func.sdc
