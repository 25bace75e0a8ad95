# The endpoints that the top's sign-off found short on the rebuild of make signoff from a clean
# clone (flow of 053eee2, eleventh round's layout), read from its timing reports (func; shift gave
# the same hold endpoints): check, endpoint, sign-off slack in ps. flow/eco_settle.tcl mends them.
# The last entry is from flat timing of the mended layout, which found the coordinator's broadcast
# into u_port7 at -18.3 ps of setup at SS (u_coord.gen to u_port7/u_ctrl.gen_pin), where the top's
# sign-off, through the partition's Liberty view, gave +5.7 ps at the pin u_port7/coord_gen.
set settle_endpoints {
  {setup host_rsp_data[83] -9.5}
  {setup host_bisnp_data[255] -7.6}
  {hold g_port_regs[3].u_dev_req.skid_data[27]$_DFF_P_/SI -4.8}
  {hold u_coord.batch_move[69]$_DFF_P_/SI -2.3}
  {hold g_port_regs[2].u_host_rsp.skid_data[5]$_DFF_P_/SI -1.5}
  {hold host_bisnp_data[454] -0.1}
  {setup u_port7/coord_gen -18.3}
}
