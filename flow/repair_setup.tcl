# setup repair on placement wires
# Synthesis sizes the netlist without wires, and the resize step on its own
# only mends slew, capacitance and fanout. The root compare and the bank
# select then keep x1 drivers on placed nets that run tens of microns.
estimate_parasitics -placement
repair_timing_helper -setup
