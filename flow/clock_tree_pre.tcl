# clock tree: estimate clock wires on M5, where the trunks run, rather than
# on the platform's mean layer values
set_wire_rc -clock -layer M5
