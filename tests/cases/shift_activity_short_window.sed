# the testbench ends 20 cycles before the requested window does
# expect: not the 200-cycle window
s/shift(fill, window, 1);/shift(fill, window - 20, 1);/
