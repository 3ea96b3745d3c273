level,rail,worst_mv,worst_pct,scaled_pct,at,x_um,y_um
merc_top,VDD,7.9480,1.1354,1.4193,rebuffer17421,207.3600,209.7900
merc_slice,VDD,2.6540,0.3791,0.4739,clkbuf_2_0__f__013344_,68.4720,2.9700
merc_top+u_slice0,VDD,9.6450,1.3779,1.7223,u_slice0/clkbuf_2_0__f__013344_,68.4720,2.9700
merc_top+u_slice1,VDD,8.7820,1.2546,1.5682,u_slice1/clkbuf_2_0__f__013344_,68.4720,2.9700
merc_top+u_slice2,VDD,9.2020,1.3146,1.6432,u_slice2/clkbuf_2_0__f__013344_,68.4720,2.9700
merc_top+u_slice3,VDD,9.5000,1.3571,1.6964,u_slice3/clkbuf_2_0__f__013344_,68.4720,2.9700
merc_top,VSS,8.1420,1.1631,1.4539,u_return.g_macro[7].u_sram.u_macro,270.6040,107.3280
merc_slice,VSS,3.2770,0.4681,0.5852,_084082_,0.7290,4.8600
merc_top+u_slice0,VSS,10.7020,1.5289,1.9111,u_slice0/_084082_,0.7290,4.8600
merc_top+u_slice1,VSS,10.4070,1.4867,1.8584,u_slice1/_084082_,0.7290,4.8600
merc_top+u_slice2,VSS,9.6590,1.3799,1.7248,u_slice2/_084082_,0.7290,4.8600
merc_top+u_slice3,VSS,10.4820,1.4974,1.8718,u_slice3/_084082_,0.7290,4.8600
