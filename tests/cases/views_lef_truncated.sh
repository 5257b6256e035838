# must fail: abstract_slow session
# the abstract cut off in its pin list, as by a full disk
sed -i '/PIN link_out_data\[3\]/,$d' knifefish.lef
