# routed partition: threshold flavours of data cells on the detailed route's extraction, no wire
# moved (flow/eco_swap.tcl). The detailed route can leave a few endpoints some ps short of what
# global route estimated, and a flavour swap needs no new wire.
set swap_source 5_2_route.odb
set swap_parasitics 5_3_flavour_before
set swap_output 5_3_flavour.odb
set swap_setup_target 5.0
source flow/eco_swap.tcl
