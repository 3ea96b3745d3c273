level,rail,worst_mv,worst_pct,scaled_pct,at,x_um,y_um
merc_top,VDD,9.7910,1.3987,1.7484,clkbuf_0__13499_,244.9980,53.1900
merc_slice,VDD,3.1300,0.4471,0.5589,_085550_,95.6340,149.8500
merc_top+u_slice0,VDD,10.0930,1.4419,1.8023,u_slice0/_085550_,95.6340,149.8500
merc_top+u_slice1,VDD,9.3350,1.3336,1.6670,u_slice1/_085550_,95.6340,149.8500
merc_top+u_slice2,VDD,9.7000,1.3857,1.7321,u_slice2/_085550_,95.6340,149.8500
merc_top+u_slice3,VDD,9.9470,1.4210,1.7762,u_slice3/_085550_,95.6340,149.8500
merc_top,VSS,9.3840,1.3406,1.6757,u_return.g_macro[2].u_sram.u_macro,215.0840,142.9440
merc_slice,VSS,3.4170,0.4881,0.6102,_090993_,93.9060,149.5800
merc_top+u_slice0,VSS,10.8120,1.5446,1.9307,u_slice0/_090993_,93.9060,149.5800
merc_top+u_slice1,VSS,10.5980,1.5140,1.8925,u_slice1/_090993_,93.9060,149.5800
merc_top+u_slice2,VSS,9.8640,1.4091,1.7614,u_slice2/_090993_,93.9060,149.5800
merc_top+u_slice3,VSS,10.6270,1.5181,1.8977,u_slice3/_090993_,93.9060,149.5800
