# Give the boundary inputs a late budget of 5 ps
s/set_input_delay {\*}\$core_clock -max 300 \$boundary_inputs/set_input_delay {*}$core_clock -max 5 $boundary_inputs/
