# Constraints naming a missing port

source constraints/lisboa_acq_func.sdc

# Budget a port that the design does not have
set_output_delay -clock clk -max 500 [get_ports m_axis_tkeep*]
