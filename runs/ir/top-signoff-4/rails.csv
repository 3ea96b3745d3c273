level,rail,worst_mv,worst_pct,scaled_pct,at,x_um,y_um
merc_top,VDD,10.4360,1.4909,1.8636,clkbuf_leaf_19_clk,235.0080,101.7900
merc_slice,VDD,4.3070,0.6153,0.7691,PHY_EDGE_ROW_86_2_Right_838,86.0760,23.4900
merc_top+u_slice0,VDD,11.5210,1.6459,2.0573,u_slice0/PHY_EDGE_ROW_86_2_Right_838,86.0760,23.4900
merc_top+u_slice1,VDD,10.6790,1.5256,1.9070,u_slice1/PHY_EDGE_ROW_86_2_Right_838,86.0760,23.4900
merc_top+u_slice2,VDD,11.0690,1.5813,1.9766,u_slice2/PHY_EDGE_ROW_86_2_Right_838,86.0760,23.4900
merc_top+u_slice3,VDD,11.3630,1.6233,2.0291,u_slice3/PHY_EDGE_ROW_86_2_Right_838,86.0760,23.4900
merc_top,VSS,11.1010,1.5859,1.9823,u_return.g_macro[2].u_sram.u_macro,215.0840,142.9440
merc_slice,VSS,5.0490,0.7213,0.9016,rebuffer6121,85.6440,190.6200
merc_top+u_slice0,VSS,12.7140,1.8163,2.2704,u_slice0/rebuffer6121,85.6440,190.6200
merc_top+u_slice1,VSS,12.4580,1.7797,2.2246,u_slice1/rebuffer6121,85.6440,190.6200
merc_top+u_slice2,VSS,11.6580,1.6654,2.0818,u_slice2/rebuffer6121,85.6440,190.6200
merc_top+u_slice3,VSS,12.4870,1.7839,2.2298,u_slice3/rebuffer6121,85.6440,190.6200
