# functional ECO: the cone patch from the equivalence checker's changed points, and the check of a netlist
# with scan against the patched one
RUN_ECO_CONE = EQUIV_EXE=$(EQUIV_EXE) tools/eco/cone_patch.sh
RUN_ECO_CHECK = EQUIV_EXE=$(EQUIV_EXE) tools/eco/check_netlist.sh

# the files above, and this one, as inputs of the ECO stage
ECO_TOOL_FILES = tools/eco/cone_patch.sh tools/eco/check_netlist.sh tools/eco/eqcheck_netlists.yaml.in tools/eco.mk
