# deliberate error: positions 5 and 6 of chain 0 change places in the map
/^0,5,/{
h
d
}
/^0,6,/G
