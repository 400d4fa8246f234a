# Wire parasitics for every stage of the top: the platform's, except that clock nets are estimated on Metal4
# and Metal5, where fastroute.tcl routes them. The platform's clock estimate (2.49 ohm/um) is that of the
# lower layers, and with it the tree builder and the trunk were sized for wires four times as resistive as
# the ones they get.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
