# Faulty floorplan settings

# Turn every pair so that its pins face away from the channel and clk sits at the north end
set sram_pair_orients {R0 MY}

# Put the detector stream on the west edge beside the channelizer stream
set pin_groups [list \
  west  M4 {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready
            m_axis_tdata* m_axis_tid* m_axis_tuser* m_axis_tlast m_axis_tvalid m_axis_tready} \
  south M5 $south_pins]
