# Written by flow/eco_patch.tcl from its sweep, and compared with each build.
[frozen]
except = ["_055373_", "_055376_", "_055565_", "_055606_", "_055704_", "_055745_", "_055770_", "_056133_", "_056190_", "_056228_", "_056229_", "_056259_", "_056283_", "_056528_", "_056549_", "_056553_", "_056557_", "_056561_", "_056562_", "_056566_", "_056567_", "_056568_", "_056569_", "_056570_", "_056571_", "_056572_", "_056573_", "_056574_", "_056575_", "_056577_", "_056578_", "_056579_", "_056580_", "_056581_", "_056582_", "_056586_", "_056589_", "_056592_", "_056593_", "_056594_", "_056595_", "_056596_", "_056597_", "_056598_", "_056601_", "_056604_", "_056605_", "_056606_", "_056607_", "_056608_", "_056609_", "_056610_", "_056611_", "_056612_", "_056616_", "_056619_", "_056620_", "_056621_", "_056622_", "_056623_", "_056624_", "_056949_", "_057354_", "_058063_", "_058084_", "_058086_", "_058087_", "_058088_", "_058089_", "_058091_", "_058094_", "_058095_", "_058096_", "_058097_", "_058098_", "_058099_", "_058100_", "_058101_", "_058102_", "_058103_", "_058104_", "_058105_", "_058106_", "_058107_", "_058108_", "_058109_", "_058110_", "_058113_", "_058114_", "_058115_", "_058116_", "_058117_", "_058118_", "_058119_", "_058121_", "_058122_", "_058123_", "_058132_", "_058184_", "_058185_", "_058708_", "_058720_", "_058796_", "_058876_", "_059274_", "_059275_", "_059276_", "_059448_", "_059569_", "_059571_", "_059591_", "_059610_", "_061822_", "_062187_", "_062207_", "_063209_", "_063467_", "_063646_", "_063814_", "_064514_", "_065101_", "_065644_", "_065705_", "_065782_", "_065783_", "_065784_", "_065826_", "_065842_", "_070644_", "_071561_", "_071732_", "_073175_", "_081945_", "_081946_", "_082101_", "_082102_", "_082103_", "_082104_", "_082105_", "_082107_", "_082110_", "_082112_", "_082113_", "_082115_", "_082116_", "_082118_", "_082119_", "_082120_", "_082121_", "_082123_", "_082124_", "_082125_", "_082126_", "_082127_", "_082128_", "_082129_", "_082131_", "_082132_", "_082134_", "_082135_", "_082138_", "_082139_", "_082141_", "_082142_", "_082143_", "_082144_", "_082145_", "_082146_", "_082147_", "_082148_", "_082149_", "_082151_", "_082152_", "_082153_", "_082154_", "_082156_", "_082157_", "_082158_", "_082159_", "_082160_", "_082162_", "_082163_", "_082164_", "_082165_", "_082167_", "_082168_", "_082171_", "_082172_", "_082173_", "_082174_", "_082175_", "_082176_", "_082177_", "_082178_", "_082181_", "_082182_", "_082184_", "_082185_", "_082186_", "_082187_", "_082188_", "_082189_", "_082191_", "_082192_", "_082193_", "_082194_", "_082195_", "_082196_", "_082197_", "_082198_", "_082199_", "_082200_", "_082201_", "_082202_", "_082203_", "_082205_", "_082206_", "_082207_", "_082208_", "_082209_", "_082210_", "_082211_", "_082212_", "_082213_", "_082214_", "_082215_", "_082216_", "_082217_", "_082219_", "_082222_", "_082223_", "_082224_", "_082225_", "_082228_", "_082229_", "_082230_", "_082231_", "_082232_", "_082233_", "_082234_", "_082235_", "_082236_", "_082237_", "_082238_", "_082239_", "_082240_", "_082242_", "_082244_", "_082245_", "_082246_", "_082247_", "_082248_", "_082249_", "_082250_", "_082251_", "_082252_", "_082255_", "_082256_", "_082258_", "_082261_", "_082262_", "_082263_", "_082265_", "_082266_", "_082267_", "_082268_", "_082269_", "_082270_", "_082271_", "_082272_", "_082273_", "_082275_", "_082276_", "_082277_", "_082279_", "_082281_", "_082282_", "_082284_", "_082285_", "_082286_", "_082287_", "_082289_", "_082290_", "_082291_", "_082294_", "_082295_", "_082296_", "_082297_", "_082298_", "_082299_", "_082300_", "_082301_", "_082302_", "_082303_", "_082304_", "_082305_", "_082306_", "_082307_", "_082308_", "_082309_", "_082310_", "_082311_", "_082312_", "_082313_", "_082314_", "_082315_", "_082317_", "_082318_", "_082319_", "_082320_", "_082321_", "_082322_", "_082323_", "_082324_", "_082325_", "_082326_", "_082327_", "_082328_", "_082329_", "_082330_", "_082331_", "_082332_", "_082333_", "_082334_", "_082335_", "_082336_", "_082337_", "_082338_", "_082339_", "_082340_", "_082341_", "_082342_", "_082343_", "_082344_", "_082345_", "_082346_", "_082347_", "_082348_", "_082349_", "_082350_", "_082351_", "_082352_", "_082353_", "_082354_", "_082357_", "_082358_", "_082359_", "_082360_", "_082361_", "_082362_", "_082363_", "_082364_", "_082365_", "_082366_", "_082367_", "_082368_", "_082369_", "_082371_", "_082372_", "_082373_", "_082374_", "_082375_", "_082376_", "_082377_", "_082378_", "_082380_", "_082381_", "_082382_", "_082384_", "_082386_", "_082387_", "_082388_", "_082389_", "_082390_", "_082391_", "_082392_", "_082393_", "_082395_", "_082396_", "_082397_", "_082398_", "_082399_", "_082401_", "_082402_", "_082403_", "_082404_", "_082405_", "_082406_", "_082407_", "_082408_", "_082409_", "_082410_", "_082411_", "_082412_", "_082413_", "_082433_", "_082434_", "_087316_", "rebuffer2348", "rebuffer2864", "rebuffer3177", "rebuffer5229", "rebuffer831", "rebuffer832", "rebuffer847", "rebuffer849", "rebuffer850", "rebuffer851"]
reason = "408 gates, buffers and ties of the changed end points' old cones, which drive nothing once the new cones reach those end points, and are swept"
