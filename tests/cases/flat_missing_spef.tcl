# the chip with one partition copy's parasitics left out
dict unset spef_files u_port5
