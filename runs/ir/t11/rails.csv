level,rail,worst_mv,worst_pct,scaled_pct,at,x_um,y_um
merc_top,VDD,72.8890,10.4127,13.0159,u_return.g_macro[4].u_sram.u_macro,242.8600,104.8320
merc_slice,VDD,4.5610,0.6516,0.8145,clkbuf_macro_6,85.5360,89.9100
merc_top+u_slice0,VDD,19.7400,2.8200,3.5250,u_slice0/clkbuf_macro_6,85.5360,89.9100
merc_top+u_slice1,VDD,28.2710,4.0387,5.0484,u_slice1/clkbuf_macro_6,85.5360,89.9100
merc_top+u_slice2,VDD,32.9520,4.7074,5.8843,u_slice2/clkbuf_macro_6,85.5360,89.9100
merc_top+u_slice3,VDD,22.4800,3.2114,4.0143,u_slice3/clkbuf_macro_6,85.5360,89.9100
merc_top,VSS,64.3550,9.1936,11.4920,u_return.g_macro[4].u_sram.u_macro,242.8600,104.4480
merc_slice,VSS,6.3080,0.9011,1.1264,FILLER_332_1584,85.6980,90.1800
merc_top+u_slice0,VSS,15.2500,2.1786,2.7232,u_slice0/FILLER_332_1584,85.6980,90.1800
merc_top+u_slice1,VSS,23.2530,3.3219,4.1523,u_slice1/FILLER_332_1584,85.6980,90.1800
merc_top+u_slice2,VSS,24.3740,3.4820,4.3525,u_slice2/FILLER_332_1584,85.6980,90.1800
merc_top+u_slice3,VSS,15.6950,2.2421,2.8027,u_slice3/FILLER_332_1584,85.6980,90.1800
