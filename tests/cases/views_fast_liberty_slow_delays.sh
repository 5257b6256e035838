# must fail: liberty corners
# the fast model written with the slow corner's delays, as it was with several corners in one session
sed 's/knifefish_slow/knifefish_fast/' knifefish.slow.lib > knifefish.fast.lib.new
mv knifefish.fast.lib.new knifefish.fast.lib
