level,rail,worst_mv,worst_pct,scaled_pct,at,x_um,y_um
merc_top,VDD,7.6510,1.0930,1.3662,u_return.g_macro[1].u_sram.u_macro,215.0840,107.7120
merc_slice,VDD,2.7670,0.3953,0.4941,clkbuf_leaf_121_clk,18.6840,156.3300
merc_top+u_slice0,VDD,9.7990,1.3999,1.7498,u_slice0/clkbuf_leaf_121_clk,18.6840,156.3300
merc_top+u_slice1,VDD,8.9310,1.2759,1.5948,u_slice1/clkbuf_leaf_121_clk,18.6840,156.3300
merc_top+u_slice2,VDD,9.3530,1.3361,1.6702,u_slice2/clkbuf_leaf_121_clk,18.6840,156.3300
merc_top+u_slice3,VDD,9.6570,1.3796,1.7245,u_slice3/clkbuf_leaf_121_clk,18.6840,156.3300
merc_top,VSS,8.2940,1.1849,1.4811,port_buffer_host_rwd_data_386__again,235.2510,1.6200
merc_slice,VSS,2.6890,0.3841,0.4802,u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_,1.0530,4.8600
merc_top+u_slice0,VSS,10.1600,1.4514,1.8143,u_slice0/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_,1.0530,4.8600
merc_top+u_slice1,VSS,9.8630,1.4090,1.7612,u_slice1/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_,1.0530,4.8600
merc_top+u_slice2,VSS,9.1070,1.3010,1.6263,u_slice2/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_,1.0530,4.8600
merc_top+u_slice3,VSS,9.9400,1.4200,1.7750,u_slice3/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_,1.0530,4.8600
