# The deskew controller's window decode, an AND of the five window bits or their complements, moves from 29 (11101)
# to 28 (11100). Its bit 0 input moves from the inverter's output to the flip-flop's own complement output.
# move  instance  pin  base net  patched net
move  _35904_  A  _10525_  _03893_
