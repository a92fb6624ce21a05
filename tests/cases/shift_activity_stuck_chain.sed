# chain 3 takes a constant scan_in, so after the fill its scan_out stands still
# expect: a chain does not shift in the window
s/scan_in\[chain\] = next_bit(chain, cycle);/scan_in[chain] = chain == 3 ? 1'b0 : next_bit(chain, cycle);/
