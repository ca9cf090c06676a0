set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
