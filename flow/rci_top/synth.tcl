# the hardened bank is a black box that keeps its default IFW_DEPTH. Its
# parameter is dropped from the netlist, which OpenSTA cannot read with it.
setparam -unset IFW_DEPTH t:rci_bank
