level,rail,worst_mv,worst_pct,scaled_pct,at,x_um,y_um
merc_top,VDD,9.1380,1.3054,1.6318,_50146_,223.7220,91.5300
merc_slice,VDD,2.8000,0.4000,0.5000,clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice0,VDD,9.7700,1.3957,1.7446,u_slice0/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice1,VDD,9.0170,1.2881,1.6102,u_slice1/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice2,VDD,9.3870,1.3410,1.6762,u_slice2/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice3,VDD,9.6260,1.3751,1.7189,u_slice3/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top,VSS,9.4310,1.3473,1.6841,u_return.g_macro[2].u_sram.u_macro,215.0840,142.9440
merc_slice,VSS,2.4710,0.3530,0.4413,FILLER_255_249,13.4730,69.6600
merc_top+u_slice0,VSS,9.8720,1.4103,1.7629,u_slice0/FILLER_255_249,13.4730,69.6600
merc_top+u_slice1,VSS,9.6690,1.3813,1.7266,u_slice1/FILLER_255_249,13.4730,69.6600
merc_top+u_slice2,VSS,8.9340,1.2763,1.5954,u_slice2/FILLER_255_249,13.4730,69.6600
merc_top+u_slice3,VSS,9.6920,1.3846,1.7307,u_slice3/FILLER_255_249,13.4730,69.6600
