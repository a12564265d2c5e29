source $platform_dir/setRC.tcl

# The platform's clock wire is a mean over all layers. The tree runs on M5, which has less than half that resistance.
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M6
