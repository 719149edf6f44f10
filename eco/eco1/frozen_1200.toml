# Written by flow/eco_patch.tcl from its sweep, and compared with each build.
[frozen]
except = ["_056135_", "_056451_", "_056564_", "_056574_", "_057573_", "_057587_", "_057844_", "_057848_", "_057850_", "_057853_", "_057854_", "_057858_", "_057862_", "_057866_", "_057867_", "_057868_", "_057869_", "_057870_", "_057871_", "_057875_", "_057876_", "_057877_", "_057878_", "_057881_", "_057885_", "_057886_", "_057890_", "_057894_", "_057898_", "_057901_", "_057902_", "_057906_", "_057909_", "_057913_", "_057914_", "_057915_", "_057919_", "_057920_", "_057922_", "_057924_", "_057925_", "_057926_", "_057928_", "_057929_", "_057933_", "_057934_", "_057938_", "_057940_", "_057942_", "_057945_", "_057946_", "_057947_", "_057948_", "_057953_", "_058169_", "_058196_", "_059192_", "_059232_", "_059256_", "_059548_", "_059757_", "_060700_", "_060759_", "_061164_", "_062636_", "_062643_", "_062885_", "_066751_", "_066785_", "_067286_", "_071755_", "_071756_", "_072709_", "_072896_", "_074132_", "_074205_", "_075334_", "_084640_", "_084641_", "_084642_", "_084644_", "_084645_", "_084647_", "_084648_", "_084649_", "_084651_", "_084652_", "_084653_", "_084654_", "_084655_", "_084656_", "_084657_", "_084658_", "_084659_", "_084660_", "_084661_", "_084663_", "_084664_", "_084665_", "_084666_", "_084667_", "_084668_", "_084669_", "_084670_", "_084671_", "_084672_", "_084673_", "_084675_", "_084676_", "_084677_", "_084679_", "_084680_", "_084681_", "_084682_", "_084684_", "_084686_", "_084687_", "_084688_", "_084689_", "_084690_", "_084691_", "_084692_", "_084693_", "_084694_", "_084695_", "_084696_", "_084697_", "_084698_", "_084700_", "_084701_", "_084702_", "_084703_", "_084704_", "_084705_", "_084707_", "_084708_", "_084709_", "_084710_", "_084711_", "_084712_", "_084713_", "_084714_", "_084715_", "_084716_", "_084717_", "_084718_", "_084719_", "_084720_", "_084723_", "_084724_", "_084725_", "_084726_", "_084727_", "_084728_", "_084730_", "_084732_", "_084733_", "_084734_", "_084735_", "_084737_", "_084738_", "_084740_", "_084742_", "_084743_", "_084744_", "_084745_", "_084746_", "_084747_", "_084749_", "_084750_", "_084751_", "_084752_", "_084754_", "_084755_", "_084756_", "_084758_", "_084759_", "_084760_", "_084761_", "_084762_", "_084763_", "_084764_", "_084765_", "_084766_", "_084767_", "_084768_", "_084770_", "_084771_", "_084772_", "_084773_", "_084774_", "_084775_", "_084777_", "_084778_", "_084780_", "_084782_", "_084783_", "_084784_", "_084785_", "_084786_", "_084788_", "_084789_", "_084790_", "_084791_", "_084792_", "_084793_", "_084794_", "_084795_", "_084796_", "_084797_", "_084799_", "_084800_", "_084801_", "_084802_", "_084804_", "_084805_", "_084806_", "_084807_", "_084808_", "_084809_", "_084810_", "_084811_", "_084812_", "_084813_", "_084815_", "_084816_", "_084817_", "_084818_", "_084819_", "_084821_", "_084823_", "_084824_", "_084825_", "_084826_", "_084827_", "_084828_", "_084829_", "_084830_", "_084832_", "_084833_", "_084834_", "_084835_", "_084836_", "_084838_", "_084839_", "_084840_", "_084841_", "_084842_", "_084843_", "_084844_", "_084845_", "_084846_", "_084847_", "_084848_", "_084850_", "_084851_", "_084852_", "_084853_", "_084854_", "_084855_", "_084856_", "_084857_", "_084858_", "_084859_", "_084860_", "_084861_", "_084862_", "_084863_", "_084864_", "_084865_", "_084866_", "_084867_", "_084868_", "_084869_", "_084870_", "_084871_", "_084872_", "_084873_", "_084874_", "_084875_", "_084876_", "_084877_", "_084878_", "_084879_", "_084880_", "_084881_", "_084882_", "_084883_", "_084884_", "_084885_", "_084886_", "_084887_", "_084888_", "_084889_", "_084890_", "_084891_", "_084892_", "_084893_", "_084894_", "_084895_", "_084896_", "_084897_", "_084898_", "_084899_", "_084900_", "_084901_", "_084902_", "_084903_", "_084904_", "_084905_", "_084906_", "_084907_", "_084908_", "_084909_", "_084910_", "_084911_", "_084912_", "_084913_", "_084914_", "_084915_", "_084916_", "_084917_", "_084918_", "_084919_", "_084920_", "_084921_", "_084922_", "_084923_", "_084924_", "_084925_", "_084926_", "_084927_", "_084928_", "_084929_", "_084930_", "_084931_", "_084933_", "_084934_", "_084935_", "_084936_", "_084937_", "_084938_", "_084939_", "_084940_", "_084941_", "_084942_", "_084943_", "_084944_", "_084945_", "_084946_", "_084947_", "_084948_", "_084949_", "_084950_", "_084951_", "_084952_", "_084953_", "_084955_", "_084956_", "_084957_", "_084958_", "_084959_", "_084960_", "_084961_", "_084962_", "_084963_", "_084964_", "_084965_", "_084966_", "_084967_", "_084969_", "_084970_", "_084971_", "_084972_", "_084973_", "_084974_", "_084975_", "_084976_", "_084977_", "_084978_", "_084979_", "_084980_", "_084982_", "_084983_", "_084984_", "_084985_", "_084986_", "_084987_", "_084989_", "_084990_", "_084992_", "_084993_", "_084994_", "_084995_", "_084996_", "_084997_", "_084998_", "_084999_", "_085000_", "_085001_", "_085002_", "_085003_", "_085004_", "_085005_", "_085006_", "_085007_", "_085008_", "_085009_", "_085010_", "_085011_", "_085012_", "_085013_", "_085014_", "_085015_", "_085016_", "_085017_", "_085018_", "_085019_", "_085020_", "_085021_", "_085022_", "_085023_", "_085024_", "_085025_", "_085027_", "_085028_", "_085029_", "_085030_", "_085031_", "_089791_", "_089792_", "rebuffer3552", "rebuffer4413", "rebuffer828", "rebuffer840", "rebuffer842"]
reason = "436 gates, buffers and ties of the changed end points' old cones, which drive nothing once the new cones reach those end points, and are swept"
