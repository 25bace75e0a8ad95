# Endpoints for the twelfth round (flow/eco_settle.tcl) that the top's own timing cannot see: check,
# endpoint, slack in ps from the run that found it. The round adds every endpoint under its margin
# in sign-off's view of the top (flow/settle_view.tcl); a path inside a partition is seen only by flat
# timing of the nine netlists.
# Flat timing of the layout of 05cd80c's parent found the coordinator's broadcast into u_port7 at
# -18.3 ps of setup at SS (u_coord.gen to u_port7/u_ctrl.gen_pin), where the top's sign-off, through
# the partition's Liberty view, gave +5.7 ps at the pin u_port7/coord_gen.
# The six endpoints that the top's sign-off found short on the rebuild of 053eee2 (output setup on
# host_rsp_data[83] and host_bisnp_data[255], three scan links and one output short of hold at FF)
# were listed here by name; sign-off's view now finds such endpoints on the layout at hand.
set settle_endpoints {
  {setup u_port7/coord_gen -18.3}
}
