# partitions
# Only vias: the top's M7 straps cross each partition's M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rbe_port \
  -halo [concat $macro_row_halo $macro_row_halo]
foreach connect $partition_grid_connects {
  add_pdn_connect -grid partitions -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}
