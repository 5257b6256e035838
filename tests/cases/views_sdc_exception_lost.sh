# must fail: sdc knifefish.func
# the func constraints without the bound on the pixel to core crossing
sed -i '/^set_max_delay -ignore_clock_latency\\$/{N;N;/pix_clk.*\n.*core_clk/d}' sdc/knifefish.func.sdc
