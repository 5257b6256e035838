# must fail: final_netlist read
# the final netlist cut off halfway
head -c 6000000 knifefish.v > knifefish.v.new
mv knifefish.v.new knifefish.v
