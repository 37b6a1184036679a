set "::so::activity(core_clk)" {2.25e+09 0.5}
set "::so::activity(lane_clk)" {2e+09 0.5}
set "::so::activity(ring_clk)" {5e+08 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(scan_in)" {0 0}
set "::so::activity(gate_en)" {5e+07 0.05}
set "::so::activity(en)" {4e+08 0.3}
set "::so::activity(din\[0\])" {5e+08 0.5}
set "::so::activity(din\[1\])" {2e+06 0.5}
set "::so::activity(din2)" {0 0}
set "::so::activity(rin)" {2.5e+08 0.5}
set "::so::activity(dout)" {5e+07 0.5}
set "::so::activity(u_eb.u_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_eb.u_gate.u_icg.GCLK)" {1e+08 0.025}
set "::so::activity(u_eb.word_q\[0\]\$_DFF_P_.CLK)" {1e+08 0.025}
set "::so::activity(u_eb.word_q\[0\]\$_DFF_P_.D)" {5e+08 0.5}
set "::so::activity(u_eb.word_q\[0\]\$_DFF_P_.QN)" {5e+07 0.5}
set "::so::activity(u_acc.crc_q\[0\]\$_DFFE_PP_.CLK)" {2.25e+09 0.5}
set "::so::activity(u_acc.crc_q\[0\]\$_DFFE_PP_.D)" {3e+08 0.5}
set "::so::activity(u_acc.crc_q\[0\]\$_DFFE_PP_.QN)" {3e+08 0.5}
set "::so::activity(u_acc.crc_q\[0\]\$_DFFE_PP_.SE)" {0 0}
set "::so::activity(u_acc.crc_q\[0\]\$_DFFE_PP_.SI)" {0 0}
set "::so::activity(u_acc.crc_q\[1\]\$_DFFE_PP_.CLK)" {2.25e+09 0.5}
set "::so::activity(u_acc.crc_q\[1\]\$_DFFE_PP_.D)" {4e+08 0.5}
set "::so::activity(u_acc.crc_q\[1\]\$_DFFE_PP_.QN)" {4e+08 0.5}
set "::so::activity(u_acc.idle_q\[0\]\$_DFF_P_.CLK)" {2.25e+09 0.5}
set "::so::activity(u_acc.idle_q\[0\]\$_DFF_P_.D)" {0 0}
set "::so::activity(u_acc.idle_q\[0\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_acc.idle_q\[0\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_acc.idle_q\[0\]\$_DFF_P_.SI)" {0 0}
set "::so::activity(u_acc.idle_q\[1\]\$_DFF_P_.CLK)" {2.25e+09 0.5}
set "::so::activity(u_acc.idle_q\[1\]\$_DFF_P_.D)" {2e+06 0.5}
set "::so::activity(u_acc.idle_q\[1\]\$_DFF_P_.QN)" {1e+06 0.5}
set "::so::activity(u_ring.q_reg\$_DFF_P_.CLK)" {5e+08 0.5}
set "::so::activity(u_ring.q_reg\$_DFF_P_.D)" {2.5e+08 0.5}
set "::so::activity(u_ring.q_reg\$_DFF_P_.QN)" {2.5e+08 0.5}
set "::so::activity(spare_r0c0_dff_0.CLK)" {2.25e+09 0.5}
set "::so::activity(spare_r0c0_dff_0.D)" {0 0}
set "::so::activity(spare_r0c0_dff_0.RESETN)" {0 0}
set "::so::activity(spare_r0c0_dff_0.SETN)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
