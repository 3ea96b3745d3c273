level,rail,worst_mv,worst_pct,scaled_pct,at,x_um,y_um
merc_top,VDD,9.3100,1.3300,1.6625,clkbuf_macro_0,222.8040,90.9900
merc_slice,VDD,2.8000,0.4000,0.5000,clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice0,VDD,9.7700,1.3957,1.7446,u_slice0/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice1,VDD,9.0140,1.2877,1.6096,u_slice1/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice2,VDD,9.3790,1.3399,1.6748,u_slice2/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top+u_slice3,VDD,9.6240,1.3749,1.7186,u_slice3/clkbuf_leaf_147_clk,14.6880,18.0900
merc_top,VSS,10.7650,1.5379,1.9223,load_slew22638,242.2440,162.0000
merc_slice,VSS,2.4710,0.3530,0.4413,FILLER_255_249,13.4730,69.6600
merc_top+u_slice0,VSS,9.8720,1.4103,1.7629,u_slice0/FILLER_255_249,13.4730,69.6600
merc_top+u_slice1,VSS,9.6690,1.3813,1.7266,u_slice1/FILLER_255_249,13.4730,69.6600
merc_top+u_slice2,VSS,8.9280,1.2754,1.5943,u_slice2/FILLER_255_249,13.4730,69.6600
merc_top+u_slice3,VSS,9.6890,1.3841,1.7302,u_slice3/FILLER_255_249,13.4730,69.6600
