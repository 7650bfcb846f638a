# wire parasitics and routing layers
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# repair may not add plain flip-flops or latches, which would fall off the
# scan chains, nor the cells that the kit flow avoids
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp* sg13g2_dll* sg13g2_dlh*}
