set gradient_and_azimuth_step [get_cells -regexp {u_newton/u_combine/g[ab]\[\d+\]\$_DFF.*|u_newton/step_u_q\[\d+\]\$_DFF.*}]
set estimates [get_cells -regexp {u_newton/u_estimate/[ud]\[\d+\]\$_DFF.*}]

# ECO 1's update path: the gradient registers load at the scale cycle and the azimuth step register two cycles
# before the update, so their paths to the estimate registers get two core cycles. sd_newton asserts on every such
# load that no update follows in the next cycle.
set_multicycle_path 2 -setup -from $gradient_and_azimuth_step -to $estimates
# hold stays at the launch edge, as for a one-cycle path
set_multicycle_path 1 -hold -from $gradient_and_azimuth_step -to $estimates
