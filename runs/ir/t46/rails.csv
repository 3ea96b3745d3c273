level,rail,worst_mv,worst_pct,scaled_pct,at,x_um,y_um
merc_top,VDD,8.8120,1.2589,1.5736,load_slew26277,205.3080,214.1100
merc_slice,VDD,3.1300,0.4471,0.5589,_085550_,95.6340,149.8500
merc_top+u_slice0,VDD,10.0830,1.4404,1.8005,u_slice0/_085550_,95.6340,149.8500
merc_top+u_slice1,VDD,9.2280,1.3183,1.6479,u_slice1/_085550_,95.6340,149.8500
merc_top+u_slice2,VDD,9.6420,1.3774,1.7218,u_slice2/_085550_,95.6340,149.8500
merc_top+u_slice3,VDD,9.9360,1.4194,1.7743,u_slice3/_085550_,95.6340,149.8500
merc_top,VSS,9.1200,1.3029,1.6286,_36387_,280.6110,214.3800
merc_slice,VSS,3.4170,0.4881,0.6102,_090993_,93.9060,149.5800
merc_top+u_slice0,VSS,10.7980,1.5426,1.9282,u_slice0/_090993_,93.9060,149.5800
merc_top+u_slice1,VSS,10.4890,1.4984,1.8730,u_slice1/_090993_,93.9060,149.5800
merc_top+u_slice2,VSS,9.7650,1.3950,1.7437,u_slice2/_090993_,93.9060,149.5800
merc_top+u_slice3,VSS,10.5840,1.5120,1.8900,u_slice3/_090993_,93.9060,149.5800
