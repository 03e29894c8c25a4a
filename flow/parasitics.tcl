# ----------------------------------------------------------------------------
# parasitics.tcl : wire models and routing layers after the floorplan
# ----------------------------------------------------------------------------
source $platform/setRC.tcl

# Clock nets are modelled on M5, where the tree is routed, in place of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# Signals stay on M1 to M7. M1 serves only the cell pins, and clocks keep to
# M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
