level,rail,worst_mv,worst_pct,scaled_pct,at,x_um,y_um
merc_top,VDD,7.6520,1.0931,1.3664,u_return.g_macro[1].u_sram.u_macro,215.0840,107.7120
merc_slice,VDD,2.7670,0.3953,0.4941,clkbuf_leaf_121_clk,18.6840,156.3300
merc_top+u_slice0,VDD,9.8000,1.4000,1.7500,u_slice0/clkbuf_leaf_121_clk,18.6840,156.3300
merc_top+u_slice1,VDD,8.9340,1.2763,1.5954,u_slice1/clkbuf_leaf_121_clk,18.6840,156.3300
merc_top+u_slice2,VDD,9.3530,1.3361,1.6702,u_slice2/clkbuf_leaf_121_clk,18.6840,156.3300
merc_top+u_slice3,VDD,9.6580,1.3797,1.7246,u_slice3/clkbuf_leaf_121_clk,18.6840,156.3300
merc_top,VSS,8.1700,1.1671,1.4589,u_return.g_macro[7].u_sram.u_macro,270.6040,107.3280
merc_slice,VSS,2.6890,0.3841,0.4802,u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_,1.0530,4.8600
merc_top+u_slice0,VSS,10.1640,1.4520,1.8150,u_slice0/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_,1.0530,4.8600
merc_top+u_slice1,VSS,9.8650,1.4093,1.7616,u_slice1/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_,1.0530,4.8600
merc_top+u_slice2,VSS,9.1070,1.3010,1.6263,u_slice2/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_,1.0530,4.8600
merc_top+u_slice3,VSS,9.9400,1.4200,1.7750,u_slice3/u_buffer.g_data[0].u_sram.bypass_q[6]$_DFF_P_,1.0530,4.8600
