level,rail,worst_mv,worst_pct,scaled_pct,at,x_um,y_um
merc_top,VDD,10.1770,1.4539,1.8173,u_return.g_macro[1].u_sram.u_macro,215.0840,107.7120
merc_slice,VDD,2.8000,0.4000,0.5000,clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice0,VDD,9.9980,1.4283,1.7854,u_slice0/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice1,VDD,9.1540,1.3077,1.6346,u_slice1/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice2,VDD,9.5370,1.3624,1.7030,u_slice2/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice3,VDD,9.8430,1.4061,1.7577,u_slice3/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top,VSS,11.0600,1.5800,1.9750,u_return.g_macro[2].u_sram.u_macro,215.0840,142.9440
merc_slice,VSS,2.4710,0.3530,0.4413,FILLER_255_249,13.4730,69.6600
merc_top+u_slice0,VSS,10.1220,1.4460,1.8075,u_slice0/FILLER_255_249,13.4730,69.6600
merc_top+u_slice1,VSS,9.8550,1.4079,1.7598,u_slice1/FILLER_255_249,13.4730,69.6600
merc_top+u_slice2,VSS,9.0630,1.2947,1.6184,u_slice2/FILLER_255_249,13.4730,69.6600
merc_top+u_slice3,VSS,9.8970,1.4139,1.7673,u_slice3/FILLER_255_249,13.4730,69.6600
