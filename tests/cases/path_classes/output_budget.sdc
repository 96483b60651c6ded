# The output stream's budget is raised from 375 to 675 ps, which is past the outputs' slack at SS
# and leaves every other class as it was.
set_output_delay {*}[at_mean_arrival clk] -max 675 [get_ports {out_tvalid out_tdata* out_tlast}]
