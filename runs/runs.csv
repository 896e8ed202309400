run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,logic_mw
rxfe_trib_place,rxfe_trib,place,-2.95,-24.52,-3.42,,,5169.2,40906,ecf55f1,
rxfe_trib_cts,rxfe_trib,cts,-1.32,-1.45,10.02,,,5325.0,42365,ecf55f1-dirty,
rxfe_trib_grt,rxfe_trib,grt,-1.62,-3.16,10.00,0,,5338.0,42504,ecf55f1-dirty,
rxfe_trib_final,rxfe_trib,final,-9.06,-12.25,5.86,0,0,5338.0,42504,ecf55f1-dirty,
rxfe_trib_signoff_full,rxfe_trib,signoff,-9.06,-12.25,5.86,,0,5338.0,42504,ecf55f1-dirty,
rxfe_trib_place_2,rxfe_trib,place,-4.33,-27.58,-4.02,,,5166.8,40865,ff6bd0c-dirty,
rxfe_trib_cts_2,rxfe_trib,cts,13.88,0.00,14.92,,,5361.1,42802,ff6bd0c-dirty,
rxfe_trib_grt_2,rxfe_trib,grt,12.30,0.00,15.00,0,,5375.1,42961,ff6bd0c-dirty,
rxfe_place,rxfe,place,-68.85,-2065.95,,,,5522.7,43441,ff6bd0c-dirty,
rxfe_cts,rxfe,cts,1.77,0.00,9.71,,,5790.3,46220,1aabfdd-dirty,
rxfe_grt,rxfe,grt,-2.75,-2.75,9.99,0,,5818.0,46566,1aabfdd-dirty,
rxfe_trib_final_2,rxfe_trib,final,11.26,0.00,10.00,0,0,5375.1,42961,ff6bd0c-dirty,
rxfe_trib_final_3,rxfe_trib,final,11.26,0.00,10.00,0,0,5375.1,42961,1aabfdd-dirty,
rxfe_trib_signoff,rxfe_trib,signoff,11.26,0.00,10.00,,0,5375.1,42961,1aabfdd-dirty,
rxfe_route,rxfe,final,-41.43,-191.53,6.04,0,0,5818.0,46566,1aabfdd-dirty,
rxfe_place_2,rxfe,place,-35.60,-82.19,,,,5555.0,43675,ce28fe7-dirty,
rxfe_cts_2,rxfe,cts,38.15,0.00,9.73,,,5828.9,46531,ce28fe7-dirty,
rxfe_grt_2,rxfe,grt,35.77,0.00,9.77,0,,5873.1,47040,ce28fe7-dirty,
rxfe_final_2,rxfe,final,4.87,0.00,4.16,0,0,5873.1,47040,ce28fe7-dirty,
rxfe_signoff,rxfe,signoff,4.87,0.00,4.16,,0,5873.1,47040,ce28fe7-dirty,
rxfe_trib_cts_3,rxfe_trib,cts,14.75,0.00,14.98,,,,,5b1781d,
rxfe_trib_final_3,rxfe_trib,final,10.86,0.00,11.38,0,0,5398.1,44523,5b1781d,
rxfe_trib_signoff_3,rxfe_trib,signoff,10.86,0.00,11.38,,0,5342.8,44523,5b1781d,
rxfe_place_3,rxfe,place,-57.14,-185.94,,,,5656.2,47158,020d2b9,
rxfe_cts_3,rxfe,cts,40.67,0.00,9.68,,,,,020d2b9,
rxfe_grt_3,rxfe,grt,40.01,0.00,10.01,0,,5943.1,50049,020d2b9,
rxfe_final_3,rxfe,final,14.37,0.00,0.68,0,0,5943.1,50049,020d2b9,
rxfe_signoff_3,rxfe,signoff,14.37,0.00,0.68,,0,5841.8,50049,020d2b9,
rxfe_signoff_3_record,rxfe,signoff,14.37,0.00,0.68,,0,5841.8,50049,0eee585,
rxfe_place_4a,rxfe,place,-209.10,-1383.50,,,,,,446f16a,
rxfe_place_4b,rxfe,place,,,,,,,,446f16a,
rxfe_place_4c,rxfe,place,-35.60,-104.80,,,,,,446f16a,
rxfe_cts_4c_stock,rxfe,cts,37.31,0.00,9.93,,,,,446f16a,
rxfe_grt_4c_stock,rxfe,grt,11.54,0.00,9.91,0,,,,446f16a,
rxfe_cts_4c_d30,rxfe,cts,36.60,0.00,10.00,,,,,446f16a,
rxfe_cts_4c_d20,rxfe,cts,34.76,0.00,9.89,,,,,b9b8eb0,
rxfe_grt_4c_d20,rxfe,grt,-44.61,-81.39,4.32,0,,,,b9b8eb0,
rxfe_grt_4d,rxfe,grt,37.35,0.00,9.69,0,,,,b9b8eb0 with rtl of 1c4242b,
rxfe_cts_4,rxfe,cts,40.45,0.00,9.12,,,,,bd06574,
rxfe_grt_4,rxfe,grt,37.85,0.00,10.04,0,,,,bd06574,
rxfe_final_4,rxfe,final,2.49,0.00,4.24,0,0,,45748,bd06574,
rxfe_signoff_4_partial,rxfe,signoff,2.49,0.00,3.78,,,,,bd06574,
rxfe_trib_signoff_4_record,rxfe_trib,signoff,10.86,0.00,11.38,,,5342.8,,bd06574,
rxfe_signoff_4_record,rxfe,signoff,2.49,0.00,3.78,,0,5716.5,,bd06574,
rxfe_grt_5,rxfe,grt,40.07,0.00,10.09,0,,,45822,41d3b74,
rxfe_final_5,rxfe,final,6.76,0.00,3.77,0,0,,45822,41d3b74,
rxfe_signoff_5_partial,rxfe,signoff,6.76,0.00,3.77,,,,,41d3b74,
rxfe_signoff_5_record,rxfe,signoff,6.76,0.00,3.77,,0,5723.5,45822,8986215,
rxfe_trib_release_1_0,rxfe_trib,signoff,10.86,0.00,11.38,,0,5342.8,42625,fa1e027,
rxfe_release_1_0,rxfe,signoff,6.76,0.00,3.77,,0,5723.5,45822,fa1e027,
rxfe_signoff_make_41d3b74_fresh,rxfe,signoff,6.76,0.00,3.77,,0,5723.5,45822,41d3b74,
rxfe_trib_signoff_make_e796d05,rxfe_trib,signoff,10.86,0.00,11.38,,0,5342.8,42625,e796d05,
rxfe_final_make_e796d05,rxfe,final,6.76,0.00,,,0,5784.7,47923,e796d05,
rxfe_eco_1_route,rxfe,eco,,,,,0,,45861,aa22b11,
rxfe_eco_2_route,rxfe,eco,,,,,0,,45861,b0d2134,
rxfe_eco_signoff_b0d2134,rxfe,signoff,6.76,0.00,3.75,,7,5726.8,45861,b0d2134,
rxfe_signoff_b0d2134,rxfe,signoff,6.76,0.00,3.77,,0,5723.5,45822,b0d2134,
rxfe_eco_3_route,rxfe,eco,,,,,0,,45861,67d9f3a,
rxfe_eco_signoff_record_67d9f3a,rxfe,signoff,6.76,0.00,3.75,,0,5726.8,45861,67d9f3a,
rxfe_trib_signoff_release_ed54a6d,rxfe_trib,signoff,10.86,0.00,11.38,,0,5342.8,42625,ed54a6d,
rxfe_final_release_ed54a6d,rxfe,final,6.76,0.00,,,0,5784.7,47923,ed54a6d,
rxfe_signoff_release_ed54a6d,rxfe,signoff,6.76,0.00,3.77,,0,5723.5,45822,ed54a6d,
rxfe_eco_release_ed54a6d,rxfe,eco,,,,,0,,45861,ed54a6d,
rxfe_eco_signoff_release_ed54a6d,rxfe,signoff,6.76,0.00,3.75,,0,5726.8,45861,ed54a6d,
rxfe_trib_power_base_grt,rxfe_trib,grt,12.93,0.00,15.00,,,,42625,ed54a6d,18.525
rxfe_trib_power_base_signoff,rxfe_trib,signoff,10.86,0.00,11.38,,0,5342.8,42625,ed54a6d,17.902
rxfe_power_base_signoff,rxfe,signoff,6.76,0.00,3.77,,,,45822,ed54a6d,22.459
rxfe_trib_power_1_grt,rxfe_trib,grt,8.98,0.00,15.06,,,,41950,ff8723e,18.281
rxfe_trib_power_2_grt,rxfe_trib,grt,14.33,0.00,15.01,,,,42344,84844ca,17.461
rxfe_trib_power_2_final,rxfe_trib,final,3.32,0.00,11.12,,,5346.3,42344,84844ca,
rxfe_trib_power_2_signoff,rxfe_trib,signoff,,,,,,,,84844ca,16.877
rxfe_trib_power_3_grt,rxfe_trib,grt,3.27,0.00,15.21,,,5384.6,42886,84844ca+,17.393
rxfe_power_base_grt,rxfe,grt,40.07,0.00,10.09,,,,45822,ed54a6d,22.250
rxfe_power_1_grt,rxfe,grt,40.43,0.00,9.82,,,,45131,7d09426,21.850
rxfe_power_1_final,rxfe,final,-2.66,-2.66,4.45,,,,,7d09426,
rxfe_trib_power_4_grt,rxfe_trib,grt,6.10,0.00,16.01,,,5370.5,,cf04d28+,
rxfe_trib_power_5a_grt,rxfe_trib,grt,12.91,0.00,15.06,,,,42356,4b21b1d,17.812
rxfe_trib_power_5a_final,rxfe_trib,final,-5.39,-9.56,9.11,,,,,4b21b1d,
rxfe_trib_power_5a_signoff,rxfe_trib,signoff,,,,,,,,4b21b1d,17.200
rxfe_trib_power_5b_grt,rxfe_trib,grt,22.45,0.00,15.02,,,,42406,4b21b1d+,17.516
rxfe_trib_power_5b_final,rxfe_trib,final,7.25,0.00,11.57,,,,,4b21b1d+,
rxfe_trib_power_5b_signoff,rxfe_trib,signoff,,,,,,,,4b21b1d+,16.931
rxfe_trib_power_6_grt,rxfe_trib,grt,13.26,0.00,15.03,,,5355.5,42305,454421e,17.907
rxfe_trib_power_6_final,rxfe_trib,final,10.64,0.00,11.71,,,5355.5,42305,454421e,
rxfe_trib_power_6_signoff,rxfe_trib,signoff,10.64,0.00,11.72,,0,5300.2,,454421e,17.365
rxfe_power_2_grt,rxfe,grt,,,,GRT-0116,,,,597efa1,
rxfe_trib_power_7_grt,rxfe_trib,grt,23.42,0.00,15.05,0,,5357.2,,6992f6c,
rxfe_trib_power_7_final,rxfe_trib,final,14.33,0.00,12.17,,0,5357.2,,6992f6c,
rxfe_trib_power_7_signoff,rxfe_trib,signoff,14.33,0.00,12.17,,0,5301.8,42323,6992f6c,17.380
rxfe_power_3_grt,rxfe,grt,39.26,0.00,10.05,0,,,,9cd9827,
rxfe_power_3_final,rxfe,final,2.53,0.00,6.59,,0,,,9cd9827,
rxfe_power_3_signoff,rxfe,signoff,2.53,0.00,6.59,,,,45845,9cd9827,21.794
rxfe_trib_power_7r_grt,rxfe_trib,grt,24.47,0.00,15.08,0,,5359.4,44309,46a8ed4,
rxfe_trib_power_7r_final,rxfe_trib,final,23.05,0.00,11.85,,0,5359.4,44309,46a8ed4,
rxfe_trib_power_7r_signoff,rxfe_trib,signoff,23.05,0.00,11.85,,0,5304.0,42411,46a8ed4,17.288
rxfe_power_4_grt_stop,rxfe,grt,,,,GRT-0116,,,,46a8ed4,
rxfe_power_4a_grt,rxfe,grt,46.01,0.00,9.35,0,,5839.2,47571,46a8ed4+,21.428
rxfe_power_4a_final,rxfe,final,16.28,0.00,-0.54,,0,,,46a8ed4+,
rxfe_power_4a_signoff_timing,rxfe,signoff,16.28,0.00,-0.54,,,,,46a8ed4+,
rxfe_power_4b_grt,rxfe,grt,44.26,0.00,12.14,0,,,,46a8ed4+,
rxfe_power_4c_final,rxfe,final,16.23,0.00,5.70,,0,5857.4,47777,46a8ed4+,
rxfe_power_4c_signoff,rxfe,signoff,16.23,0.00,5.70,,routing/drc/lvs fail,5796.2,,46a8ed4+,21.494
rxfe_power_4d_final,rxfe,final,16.23,0.00,5.70,,0,5857.4,47777,f2de0f5,
rxfe_power_4d_signoff,rxfe,signoff,16.23,0.00,5.70,,0,5796.2,45676,f2de0f5,21.494
rxfe_trib_signoff_release_7e9af05,rxfe_trib,signoff,23.05,0.00,11.85,,0,5304.0,42411,7e9af05,17.288
rxfe_final_release_7e9af05,rxfe,final,16.23,0.00,5.70,,0,5857.4,47777,7e9af05,
rxfe_signoff_release_7e9af05,rxfe,signoff,16.23,0.00,5.70,,0,5796.2,45676,7e9af05,21.494
rxfe_trib_spares_1_signoff,rxfe_trib,signoff,27.53,0.00,11.68,,0,5382.6,43101,337fb4a,17.521
rxfe_trib_spares_2_signoff,rxfe_trib,signoff,17.44,0.00,10.66,,0,5384.3,43132,128f584,17.360
rxfe_trib_spares_3_signoff,rxfe_trib,signoff,18.84,0.00,14.26,,0,5386.1,43151,6bc1fc6,17.361
rxfe_spares_trial_final,rxfe,final,30.92,0.00,7.30,,0,,,6c6ead8-dirty,
rxfe_spares_1_final,rxfe,final,7.65,0.00,6.14,,0,,,14dbac7,
rxfe_spares_1_signoff,rxfe,signoff,7.65,0.00,6.14,,0,5898.9,,14dbac7,21.819
rxfe_trib_signoff_window_7e9af05,rxfe_trib,signoff,23.05,0.00,11.85,,0,5304.0,42411,7e9af05-dirty,23.197
rxfe_signoff_window_7e9af05,rxfe,signoff,16.23,0.00,5.70,,0,5796.2,45676,7e9af05-dirty,28.541
rxfe_trib_signoff_window_2_1,rxfe_trib,signoff,18.84,0.00,14.26,,0,5386.1,43151,1dc6f34,23.283
rxfe_spares_2_final,rxfe,final,2.70,0.00,0.71,,0,,,7b549ea,
rxfe_spares_2_signoff,rxfe,signoff,2.70,0.00,6.19,,0,5892.9,46692,7b549ea,28.999
rxfe_route_ports_final,rxfe,final,2.69,0.00,0.74,,0,,,7a5ede9,
rxfe_route_ports_signoff,rxfe,signoff,2.69,0.00,6.12,,0,5893.3,46696,7a5ede9,29.006
