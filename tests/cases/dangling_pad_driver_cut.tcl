# the link_out_valid pad loses its input, so the buffer that drove it is left driving nothing
set block [ord::get_db_block]
set pad_net [[$block findBTerm link_out_valid] getNet]
foreach iterm [$pad_net getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad [$iterm getInst]
  }
}
set input [$pad findITerm c2p]
set driver [[[$input getNet] getFirstOutput] getInst]
$input disconnect
puts "case: [$driver getName] cut from the pad [$pad getName]"
