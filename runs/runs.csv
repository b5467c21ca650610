run,commit,level,stage,WNS,TNS,hold,overflow,DRC,area,cells
001,de18fa6,rnf_slice,synth,,,,,,7178,40885
001,de18fa6,rnf_slice,detail_place,56.3,0,-6.7,,,8241,
002,868f492,rnf_slice,detail_place,58.2,0,-6.7,,,8256,
003,58161af,rnf_slice,synth,,,,,,6256,28610
003,58161af,rnf_slice,global_place,-29.2,-29.2,,,,7148,
003,58161af,rnf_slice,detail_place,50.8,0,-6.8,,,7162,30827
003,58161af,sawatch_rnf,synth,-118,,,,,6918,32034
004,e140288,sawatch_rnf,global_place,-712.4,-310472.9,,,,,
004,e140288,sawatch_rnf,detail_place,-301.2,-77320.2,,936160,,,
005,a6a2efb,sawatch_rnf,synth,-183,,,,,7368,37776
005,a6a2efb,sawatch_rnf,global_place,-900.8,-364763.9,,,,10208,
005,a6a2efb,sawatch_rnf,detail_place,-240.9,-72026.4,-6.4,165934,,11082,54345
006,b14b0c7,sawatch_rnf,synth,-104,,,,,7396,38189
006,b14b0c7,sawatch_rnf,global_place,-848.8,-326616.1,,,,,
006,b14b0c7,sawatch_rnf,detail_place,-197.7,-60850.2,-6.5,200490,,10855,54756
007,9e76d62,sawatch_rnf,synth,-194,,,,,7397,
007,9e76d62,sawatch_rnf,detail_place,-195.6,-57206.4,,,,11057,54538
007,9e76d62,sawatch_rnf,clock_tree,-73.6,-16664.2,7.1,,,11608,
007,9e76d62,sawatch_rnf,global_route,,,,267192,,,
008,431254e,rnf_slice,clock_tree_macros_balanced,101.3,0,10.0,,,7529,33744
008,431254e,rnf_slice,clock_tree,77.5,0,10.0,,,7530,33503
009,431254e,rnf_slice,synth,,,,,,6163,28729
009,431254e,rnf_slice,detail_place,83.5,0,20.3,,,7229,31674
009,431254e,rnf_slice,global_route,96.2,0,11.5,0,,7586,34210
009,431254e,rnf_slice,detail_route,107.5,0,1.0,0,0,7586,34210
009,431254e,rnf_slice,final,115.0,0,9.5,0,0,7606,34463
011,ba96b9e,sawatch_rnf,synth,-112.7,,,,,7477,
011,ba96b9e,sawatch_rnf,detail_place,-169.4,-422.9,,,,10527,49618
011,ba96b9e,sawatch_rnf,clock_tree,-39.6,-39.6,7.1,,,11211,
011,ba96b9e,sawatch_rnf,global_route,-26.7,-37.9,-8.1,0,,11574,
011,ba96b9e,sawatch_rnf,detail_route,,,,0,0,,
011,ba96b9e,sawatch_rnf,final,3.1,0,6.5,0,0,11848,
012,7f3702f,rnf_slice,detail_route,,,,1,508,,
012,40ed1c0,rnf_slice,detail_place,,0,20.3,,,7224,
012,40ed1c0,rnf_slice,global_route,,0,10.9,1,,7534,
012,40ed1c0,rnf_slice,detail_route,,,,,0,,
012,40ed1c0,rnf_slice,final,95.9,0,10.7,,0,7579,34562
012,40ed1c0,sawatch_rnf,detail_place,-18.4,-28.7,,,,10510,
012,40ed1c0,sawatch_rnf,clock_tree,,0,7.4,,,11153,
012,40ed1c0,sawatch_rnf,global_route,,0,-15.5,612,,11431,
012,40ed1c0,sawatch_rnf,detail_route,-1.6,,0.9,,0,11431,
012,40ed1c0,sawatch_rnf,eco,23.5,,-3.7,,0,11731,
012,40ed1c0,sawatch_rnf,eco_2,,,,,0,11821,
012,40ed1c0,sawatch_rnf,final,21.1,0,5.4,,0,11821,
012,0f98681,sawatch_rnf,detail_place,-19.9,-48.9,,,,10519,
012,0f98681,sawatch_rnf,clock_tree,,0,7.2,,,11142,
012,0f98681,sawatch_rnf,global_route,,-176.2,0.1,1598,,11481,
012,0f98681,sawatch_rnf,detail_route,1.4,,-1.1,,0,11481,
012,0f98681,sawatch_rnf,eco,3.2,,5.9,,0,11755,
012,0f98681,sawatch_rnf,final,5.5,0,8.1,,0,11841,
014,9fc533a,sawatch_rnf,global_route,-175.4,-15382.1,,851,,,
014,9fc533a,sawatch_rnf,global_route,0,0,,77,,,
014,9fc533a,sawatch_rnf,global_route,0,0,,114,,,
014,9fc533a,sawatch_rnf,global_route,0,0,,219,,,
014,9fc533a,sawatch_rnf,global_route,-20.6,-20.6,,21,,,
014,9fc533a,sawatch_rnf,global_route,0,0,,34,,,
014,9fc533a,sawatch_rnf,global_route,-7.3,-11.8,,13,,,
014,04d89bf,sawatch_rnf,detail_route,,,,,7379,,
014,04d89bf,sawatch_rnf,global_route,-129.0,-263.0,,1367,,,
014,04d89bf,sawatch_rnf,detail_route,,,,,0,,
015,9fc533a,rnf_slice,final,102.5,0,11.5,,0,,34562
015,9fc533a,sawatch_rnf,final,22.4,0,8.0,,0,11702,64368
016,afa9130,rnf_slice,final,125.2,0,9.4,,0,5954,33762
016,afa9130,sawatch_rnf,global_route,-129.0,-263.0,,1367,,,
016,afa9130,sawatch_rnf,final,8.9,0,5.5,,0,12123,68324
017,c7f9633,rnf_slice,final,78.2,0,10.6,,0,,32929
017,c7f9633,sawatch_rnf,final,-0.8,-0.8,13.6,,0,,65903
018,9bf6ffa,sawatch_rnf,global_route,0,0,-1.0,1,,,
018,9bf6ffa,rnf_slice,final,89.7,0,11.4,,0,5871,32921
018,9bf6ffa,sawatch_rnf,final,28.9,0,13.4,,0,11451,62783
019,035a7d9,rnf_slice,final,89.7,0,11.4,,0,5871,32921
019,035a7d9,sawatch_rnf,final,28.9,0,13.4,,0,11451,62783
020,3c31e56,sawatch_rnf,final,28.4,0,5.1,,0,11106,58255
021,31414d5,rnf_slice,final,89.7,0,11.4,,0,5871,32921
021,31414d5,sawatch_rnf,final,31.0,0,5.1,,0,11134,58590
022,ac78eaa,sawatch_rnf,global_route,-31.6,-31.6,-6.0,59,,,
022,ac78eaa,sawatch_rnf,global_route,0,0,-35.8,65,,,
023,2d39029,rnf_slice,final,100.8,0,6.1,,0,5823,32399
023,2d39029,sawatch_rnf,global_route,-12.0,-12.0,0.0,43,,,
023,2d39029,sawatch_rnf,final,12.2,0,5.5,,0,11219,58167
024,71e09f3,rnf_slice,final,100.8,0,6.1,,0,5823,32399
024,71e09f3,sawatch_rnf,final,12.2,0,5.5,,0,11219,58167
025,d5f89f4,sawatch_rnf,global_route,0,0,-8.3,7,,,
025,d5f89f4,sawatch_rnf,global_route,0,0,-6.8,4,,,
025,6a22faf,sawatch_rnf,global_route,0,0,-4.7,16,,,
025,f95d9a5,sawatch_rnf,global_route,0,0,-11.5,13,,,
026,f95d9a5,rnf_slice,final,100.8,0,6.1,,0,5823,32399
026,f95d9a5,sawatch_rnf,global_route,0,0,-4.7,16,,,
026,f95d9a5,sawatch_rnf,final,14.0,0,5.1,,0,11234,57448
027,aaf8c67,rnf_slice,detail_route,,,,,508,,
027,b51941a,rnf_slice,final,126.0,0,8.1,,0,6037,33739
027,b51941a,sawatch_rnf,global_route,0,0,-8.0,1,,,
027,b51941a,sawatch_rnf,final,4.3,0,5.2,,0,11216,58678
028,ae839ca,rnf_slice,final,126.0,0,8.1,,0,6037,33739
028,ae839ca,sawatch_rnf,global_route,0,0,-8.0,1,,,
028,ae839ca,sawatch_rnf,final,4.3,0,5.2,,0,11216,58678
029,3b3f681,rnf_slice,final,126.0,0,8.1,,0,6037,33739
029,3b3f681,sawatch_rnf,global_route,0,0,-8.0,1,,,
029,3b3f681,sawatch_rnf,final,4.3,0,5.2,,0,11216,58678
