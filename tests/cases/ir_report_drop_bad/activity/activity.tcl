set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(m_axis_tlast)" {3.15615e+06 0.194104}
set "::so::activity(m_axis_tready)" {0 1}
set "::so::activity(m_axis_tvalid)" {2.31451e+07 0.413657}
set "::so::activity(ncr_ref)" {5.39051e+07 0.499123}
set "::so::activity(rst_n)" {50097.7 0.998998}
set "::so::activity(s_axis_tlast)" {701368 0.0021041}
set "::so::activity(s_axis_tready)" {50097.7 0.998773}
set "::so::activity(s_axis_tvalid)" {2.46881e+08 0.125294}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(test_mode)" {0 0}
set "::so::activity(m_axis_tdata\[0\])" {2.08607e+08 0.396223}
set "::so::activity(u_corr.corr_carrier\[0\]_reg.CLK)" {1.0781e+09 0.269526}
set "::so::activity(u_corr.corr_carrier\[0\]_reg.QN)" {1.21236e+07 0.629427}
set "::so::activity(u_corr.corr_carrier\[1\]_reg.CLK)" {1.0781e+09 0.269526}
set "::so::activity(u_corr.corr_carrier\[1\]_reg.QN)" {6.5628e+06 0.506964}
set "::so::activity(wire21375.Y)" {1.80352e+06 0.10781}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
