# the fill stops 2,213 cycles short of the longest chain, so scan_out is still unknown in the window
# expect: scan_out unknown in
# options: --fill 100
