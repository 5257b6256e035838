# must fail: grade knifefish-133.func
# the 133 MHz func constraints replaced by the 120 MHz ones
cp sdc/knifefish.func.sdc sdc/knifefish-133.func.sdc.new
mv sdc/knifefish-133.func.sdc.new sdc/knifefish-133.func.sdc
