level,rail,worst_mv,worst_pct,scaled_pct,at,x_um,y_um
merc_top,VDD,42.5490,6.0784,7.5980,clkbuf_macro_4,236.0340,119.6100
merc_slice,VDD,4.5610,0.6516,0.8145,clkbuf_macro_6,85.5360,89.9100
merc_top+u_slice0,VDD,11.1920,1.5989,1.9986,u_slice0/clkbuf_macro_6,85.5360,89.9100
merc_top+u_slice1,VDD,17.0220,2.4317,3.0396,u_slice1/clkbuf_macro_6,85.5360,89.9100
merc_top+u_slice2,VDD,19.9850,2.8550,3.5687,u_slice2/clkbuf_macro_6,85.5360,89.9100
merc_top+u_slice3,VDD,12.3530,1.7647,2.2059,u_slice3/clkbuf_macro_6,85.5360,89.9100
merc_top,VSS,44.9190,6.4170,8.0213,u_return.g_macro[4].u_sram.u_macro,242.8600,104.4480
merc_slice,VSS,6.3080,0.9011,1.1264,FILLER_332_1584,85.6980,90.1800
merc_top+u_slice0,VSS,13.8740,1.9820,2.4775,u_slice0/FILLER_332_1584,85.6980,90.1800
merc_top+u_slice1,VSS,20.4830,2.9261,3.6577,u_slice1/FILLER_332_1584,85.6980,90.1800
merc_top+u_slice2,VSS,22.4200,3.2029,4.0036,u_slice2/FILLER_332_1584,85.6980,90.1800
merc_top+u_slice3,VSS,14.8100,2.1157,2.6446,u_slice3/FILLER_332_1584,85.6980,90.1800
