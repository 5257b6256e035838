# must fail: gds read
# the GDS cut off halfway
head -c 60000000 knifefish.gds > knifefish.gds.new
mv knifefish.gds.new knifefish.gds
