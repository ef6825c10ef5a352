# Hogfish-SHP sign-off configuration
include = "signoff/hogfish.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final/final.def"
gds = "build/eco/final/final.gds"

[frozen]
# Written by make eco-frozen (scripts/eco_frozen.py) from the cells that the ECO removed
start = "build/phys/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the routed 1.0 database: the changed cones are copied in, the old logic that drives nothing is swept, and spare cells are added"
except = [
    # Spare flops, added with their clock pins tied, so that no clock reaches them
    "eco_spare_*_dfrbpq_*",
    # New registers, each a new sink of its clock tree and stitched into a chain
    "u_engine.u_ring_ops.commit_same$_DFF_P_",
    # Old logic of the changed cones, swept once it drove nothing (2389 cells)
    "_29722_", "_29723_", "_29724_", "_29725_", "_29726_", "_29727_",
    "_29728_", "_29729_", "_29730_", "_29731_", "_29733_", "_30871_",
    "_30946_", "_30947_", "_30963_", "_30964_", "_30969_", "_30970_",
    "_30974_", "_30975_", "_31340_", "_31341_", "_31359_", "_31361_",
    "_31362_", "_31378_", "_31379_", "_31391_", "_31392_", "_31405_",
    "_31406_", "_31416_", "_31417_", "_31425_", "_31426_", "_31437_",
    "_31438_", "_31446_", "_31447_", "_31459_", "_31460_", "_31462_",
    "_31465_", "_31468_", "_31474_", "_31475_", "_31476_", "_31477_",
    "_31478_", "_31479_", "_31482_", "_31483_", "_31484_", "_31485_",
    "_31488_", "_31489_", "_31490_", "_31491_", "_31492_", "_31493_",
    "_31494_", "_31495_", "_31497_", "_31498_", "_31501_", "_31502_",
    "_31503_", "_31507_", "_31508_", "_31509_", "_31549_", "_31550_",
    "_31551_", "_31552_", "_31556_", "_31557_", "_31558_", "_31559_",
    "_31561_", "_31562_", "_31563_", "_31564_", "_31565_", "_31566_",
    "_31568_", "_31569_", "_31572_", "_31573_", "_31575_", "_31576_",
    "_31585_", "_31586_", "_31587_", "_31588_", "_31589_", "_31592_",
    "_31593_", "_31594_", "_31595_", "_31596_", "_31597_", "_31659_",
    "_31660_", "_31661_", "_31662_", "_31663_", "_31664_", "_31665_",
    "_31666_", "_31668_", "_31669_", "_31672_", "_31676_", "_31677_",
    "_31679_", "_31680_", "_31681_", "_31682_", "_31683_", "_31684_",
    "_31685_", "_31686_", "_31688_", "_31689_", "_31690_", "_31691_",
    "_31692_", "_31693_", "_31694_", "_31695_", "_31698_", "_31699_",
    "_31700_", "_31701_", "_31704_", "_31707_", "_31708_", "_31709_",
    "_31710_", "_31712_", "_31713_", "_31714_", "_31715_", "_31716_",
    "_31717_", "_31718_", "_31719_", "_31720_", "_31721_", "_31725_",
    "_31726_", "_31727_", "_31728_", "_31729_", "_31730_", "_31731_",
    "_31732_", "_31747_", "_31748_", "_31749_", "_31750_", "_31751_",
    "_31752_", "_31753_", "_31754_", "_31755_", "_31757_", "_31758_",
    "_31759_", "_31760_", "_31762_", "_31763_", "_31765_", "_31766_",
    "_31767_", "_31768_", "_31769_", "_31770_", "_31771_", "_31772_",
    "_31774_", "_31775_", "_31778_", "_31779_", "_31780_", "_31781_",
    "_31782_", "_31784_", "_31785_", "_31786_", "_31787_", "_31790_",
    "_31791_", "_31792_", "_31793_", "_31794_", "_31795_", "_31796_",
    "_31797_", "_31798_", "_31799_", "_31800_", "_31801_", "_31808_",
    "_31809_", "_31810_", "_31811_", "_31812_", "_31813_", "_31817_",
    "_31818_", "_31819_", "_31820_", "_31822_", "_31823_", "_31825_",
    "_31826_", "_31829_", "_31830_", "_31832_", "_31833_", "_31834_",
    "_31835_", "_31840_", "_31841_", "_31842_", "_31843_", "_31845_",
    "_31846_", "_31847_", "_31848_", "_31849_", "_31850_", "_31852_",
    "_31853_", "_31854_", "_31855_", "_31857_", "_31858_", "_31859_",
    "_31860_", "_31862_", "_31863_", "_31864_", "_31865_", "_31870_",
    "_31871_", "_31872_", "_31873_", "_31874_", "_31875_", "_31876_",
    "_31877_", "_31878_", "_31879_", "_31880_", "_31881_", "_31882_",
    "_31883_", "_31884_", "_31885_", "_31886_", "_31887_", "_31888_",
    "_31889_", "_31890_", "_31891_", "_31893_", "_31896_", "_31897_",
    "_31898_", "_31899_", "_31900_", "_31901_", "_31902_", "_31903_",
    "_31904_", "_31905_", "_31906_", "_31907_", "_31908_", "_31909_",
    "_31910_", "_31911_", "_31912_", "_31913_", "_31914_", "_31915_",
    "_31916_", "_31917_", "_31923_", "_31925_", "_31926_", "_31927_",
    "_31928_", "_31929_", "_31930_", "_31931_", "_31932_", "_31933_",
    "_31934_", "_31935_", "_31936_", "_31937_", "_31938_", "_31939_",
    "_31940_", "_31941_", "_31942_", "_31943_", "_31944_", "_31945_",
    "_31950_", "_31967_", "_31968_", "_31976_", "_31977_", "_31978_",
    "_31979_", "_31980_", "_31982_", "_31983_", "_31984_", "_31985_",
    "_31986_", "_31987_", "_31988_", "_31989_", "_31990_", "_31991_",
    "_31992_", "_31993_", "_31994_", "_31995_", "_31996_", "_31997_",
    "_31998_", "_31999_", "_32000_", "_32001_", "_32002_", "_32003_",
    "_32004_", "_32006_", "_32007_", "_32008_", "_32009_", "_32010_",
    "_32011_", "_32012_", "_32013_", "_32014_", "_32015_", "_32016_",
    "_32017_", "_32018_", "_32019_", "_32020_", "_32021_", "_32022_",
    "_32023_", "_32024_", "_32025_", "_32026_", "_32027_", "_32032_",
    "_32033_", "_32034_", "_32035_", "_32036_", "_32037_", "_32038_",
    "_32039_", "_32040_", "_32041_", "_32042_", "_32043_", "_32044_",
    "_32045_", "_32046_", "_32047_", "_32048_", "_32049_", "_32050_",
    "_32055_", "_32056_", "_32058_", "_32061_", "_32063_", "_32064_",
    "_32065_", "_32067_", "_32068_", "_32071_", "_32072_", "_32074_",
    "_32075_", "_32077_", "_32078_", "_32080_", "_32081_", "_32083_",
    "_32084_", "_32086_", "_32087_", "_32088_", "_32089_", "_32092_",
    "_32093_", "_32094_", "_32095_", "_32096_", "_32097_", "_32098_",
    "_32101_", "_32102_", "_32103_", "_32104_", "_32105_", "_32106_",
    "_32107_", "_32108_", "_32109_", "_32110_", "_32111_", "_32112_",
    "_32113_", "_32114_", "_32119_", "_32122_", "_32123_", "_32124_",
    "_32125_", "_32126_", "_32127_", "_32128_", "_32129_", "_32130_",
    "_32131_", "_32132_", "_32133_", "_32134_", "_32135_", "_32136_",
    "_32137_", "_32138_", "_32139_", "_32140_", "_32141_", "_32142_",
    "_32143_", "_32144_", "_32145_", "_32147_", "_32148_", "_32149_",
    "_32150_", "_32153_", "_32154_", "_32155_", "_32156_", "_32157_",
    "_32158_", "_32159_", "_32160_", "_32161_", "_32162_", "_32163_",
    "_32164_", "_32165_", "_32166_", "_32167_", "_32168_", "_32170_",
    "_32171_", "_32172_", "_32173_", "_32174_", "_32177_", "_32178_",
    "_32179_", "_32180_", "_32181_", "_32182_", "_32183_", "_32184_",
    "_32185_", "_32186_", "_32187_", "_32188_", "_32189_", "_32190_",
    "_32191_", "_32192_", "_32195_", "_32196_", "_32197_", "_32198_",
    "_32199_", "_32200_", "_32201_", "_32202_", "_32203_", "_32204_",
    "_32205_", "_32206_", "_32207_", "_32208_", "_32209_", "_32210_",
    "_32211_", "_32212_", "_32213_", "_32214_", "_32215_", "_32216_",
    "_32217_", "_32219_", "_32220_", "_32222_", "_32223_", "_32224_",
    "_32225_", "_32227_", "_32228_", "_32229_", "_32230_", "_32231_",
    "_32232_", "_32233_", "_32234_", "_32235_", "_32236_", "_32237_",
    "_32238_", "_32239_", "_32240_", "_32241_", "_32243_", "_32244_",
    "_32245_", "_32246_", "_32247_", "_32248_", "_32249_", "_32250_",
    "_32251_", "_32252_", "_32253_", "_32254_", "_32255_", "_32256_",
    "_32257_", "_32258_", "_32259_", "_32260_", "_32261_", "_32262_",
    "_32263_", "_32264_", "_32267_", "_32268_", "_32269_", "_32270_",
    "_32273_", "_32274_", "_32275_", "_32276_", "_32277_", "_32278_",
    "_32279_", "_32280_", "_32281_", "_32282_", "_32283_", "_32284_",
    "_32285_", "_32286_", "_32287_", "_32288_", "_32291_", "_32292_",
    "_32293_", "_32294_", "_32295_", "_32296_", "_32299_", "_32300_",
    "_32301_", "_32302_", "_32303_", "_32304_", "_32305_", "_32306_",
    "_32307_", "_32308_", "_32309_", "_32310_", "_32311_", "_32312_",
    "_32315_", "_32316_", "_32317_", "_32318_", "_32319_", "_32320_",
    "_32321_", "_32322_", "_32323_", "_32324_", "_32325_", "_32326_",
    "_32327_", "_32328_", "_32329_", "_32330_", "_32331_", "_32332_",
    "_32333_", "_32334_", "_32335_", "_32338_", "_32339_", "_32340_",
    "_32341_", "_32342_", "_32343_", "_32344_", "_32345_", "_32348_",
    "_32349_", "_32350_", "_32351_", "_32352_", "_32353_", "_32354_",
    "_32355_", "_32356_", "_32357_", "_32358_", "_32359_", "_32360_",
    "_32362_", "_32363_", "_32364_", "_32365_", "_32368_", "_32369_",
    "_32370_", "_32371_", "_32372_", "_32373_", "_32374_", "_32375_",
    "_32376_", "_32377_", "_32378_", "_32379_", "_32380_", "_32381_",
    "_32382_", "_32383_", "_32386_", "_32387_", "_32388_", "_32389_",
    "_32390_", "_32391_", "_32392_", "_32393_", "_32394_", "_32395_",
    "_32396_", "_32397_", "_32398_", "_32399_", "_32400_", "_32401_",
    "_32402_", "_32403_", "_32404_", "_32405_", "_32406_", "_32407_",
    "_32408_", "_32409_", "_32410_", "_32413_", "_32414_", "_32415_",
    "_32416_", "_32417_", "_32418_", "_32419_", "_32420_", "_32421_",
    "_32422_", "_32423_", "_32424_", "_32425_", "_32426_", "_32427_",
    "_32428_", "_32430_", "_32431_", "_32432_", "_32433_", "_32434_",
    "_32435_", "_32436_", "_32438_", "_32439_", "_32440_", "_32441_",
    "_32442_", "_32443_", "_32444_", "_32445_", "_32446_", "_32472_",
    "_32473_", "_32474_", "_32475_", "_32476_", "_32477_", "_32478_",
    "_32479_", "_32480_", "_32481_", "_32482_", "_32483_", "_32484_",
    "_32485_", "_32486_", "_32487_", "_32488_", "_32489_", "_32490_",
    "_32491_", "_32492_", "_32493_", "_32505_", "_32508_", "_32509_",
    "_32510_", "_32511_", "_32512_", "_32513_", "_32516_", "_32517_",
    "_32518_", "_32519_", "_32520_", "_32521_", "_32522_", "_32523_",
    "_32524_", "_32525_", "_32526_", "_32527_", "_32528_", "_32529_",
    "_32530_", "_32532_", "_32533_", "_32534_", "_32535_", "_32538_",
    "_32539_", "_32540_", "_32541_", "_32542_", "_32543_", "_32544_",
    "_32545_", "_32546_", "_32547_", "_32548_", "_32549_", "_32550_",
    "_32551_", "_32552_", "_32553_", "_32554_", "_32555_", "_32557_",
    "_32558_", "_32561_", "_32562_", "_32563_", "_32564_", "_32565_",
    "_32566_", "_32567_", "_32568_", "_32569_", "_32570_", "_32571_",
    "_32572_", "_32573_", "_32574_", "_32575_", "_32576_", "_32577_",
    "_32578_", "_32579_", "_32580_", "_32581_", "_32582_", "_32583_",
    "_32584_", "_32585_", "_32588_", "_32589_", "_32590_", "_32591_",
    "_32592_", "_32593_", "_32594_", "_32595_", "_32596_", "_32597_",
    "_32598_", "_32599_", "_32600_", "_32601_", "_32602_", "_32603_",
    "_32609_", "_32610_", "_32611_", "_32612_", "_32613_", "_32614_",
    "_32615_", "_32616_", "_32617_", "_32618_", "_32619_", "_32620_",
    "_32621_", "_32622_", "_32623_", "_32624_", "_32625_", "_32626_",
    "_32627_", "_32628_", "_32629_", "_32630_", "_32631_", "_32632_",
    "_32634_", "_32635_", "_32636_", "_32637_", "_32640_", "_32641_",
    "_32642_", "_32643_", "_32644_", "_32645_", "_32646_", "_32647_",
    "_32648_", "_32649_", "_32650_", "_32651_", "_32652_", "_32653_",
    "_32654_", "_32655_", "_32675_", "_32676_", "_32677_", "_32678_",
    "_32679_", "_32680_", "_32681_", "_32682_", "_32683_", "_32684_",
    "_32685_", "_32686_", "_32687_", "_32688_", "_32689_", "_32690_",
    "_32691_", "_32692_", "_32693_", "_32694_", "_32695_", "_32696_",
    "_32697_", "_32698_", "_32699_", "_32701_", "_32702_", "_32703_",
    "_32705_", "_32706_", "_32707_", "_32708_", "_32709_", "_32710_",
    "_32711_", "_32712_", "_32713_", "_32714_", "_32715_", "_32716_",
    "_32717_", "_32718_", "_32719_", "_32720_", "_32723_", "_32724_",
    "_32725_", "_32726_", "_32727_", "_32728_", "_32729_", "_32730_",
    "_32731_", "_32732_", "_32733_", "_32734_", "_32735_", "_32736_",
    "_32737_", "_32738_", "_32739_", "_32740_", "_32741_", "_32742_",
    "_32743_", "_32744_", "_32746_", "_32747_", "_32748_", "_32749_",
    "_32750_", "_32751_", "_32752_", "_32753_", "_32754_", "_32755_",
    "_32756_", "_32757_", "_32758_", "_32759_", "_32760_", "_32761_",
    "_32762_", "_32763_", "_32764_", "_32765_", "_32766_", "_32767_",
    "_32769_", "_32772_", "_32773_", "_32774_", "_32775_", "_32776_",
    "_32777_", "_32778_", "_32779_", "_32780_", "_32781_", "_32782_",
    "_32783_", "_32784_", "_32785_", "_32786_", "_32787_", "_32788_",
    "_32789_", "_32790_", "_32791_", "_32792_", "_32793_", "_32794_",
    "_41040_", "_41678_", "_41679_", "_41680_", "_41681_", "_41682_",
    "_41688_", "_41689_", "_41697_", "_41698_", "_41706_", "_41707_",
    "_41713_", "_41714_", "_41718_", "_41719_", "_41723_", "_41724_",
    "_41728_", "_41734_", "_41735_", "_41741_", "_41742_", "_41744_",
    "_41746_", "_41749_", "_41750_", "_41752_", "_41753_", "_41756_",
    "_41757_", "_41758_", "_41759_", "_41763_", "_41764_", "_41768_",
    "_41769_", "_41770_", "_41771_", "_41772_", "_41773_", "_41775_",
    "_41776_", "_41777_", "_41778_", "_41780_", "_41781_", "_41783_",
    "_41784_", "_41786_", "_41787_", "_41789_", "_41790_", "_41792_",
    "_41794_", "_41795_", "_41798_", "_41799_", "_41800_", "_41801_",
    "_41802_", "_41803_", "_41804_", "_41805_", "_41806_", "_41807_",
    "_41808_", "_41809_", "_41812_", "_41813_", "_41814_", "_41815_",
    "_41816_", "_41817_", "_41818_", "_41819_", "_41820_", "_41821_",
    "_41823_", "_41824_", "_41825_", "_41826_", "_41828_", "_41829_",
    "_41830_", "_41831_", "_41832_", "_41833_", "_41834_", "_41838_",
    "_41839_", "_41840_", "_41841_", "_41842_", "_41843_", "_41845_",
    "_41846_", "_41847_", "_41848_", "_41850_", "_41851_", "_41852_",
    "_41853_", "_41854_", "_41855_", "_41856_", "_41857_", "_41858_",
    "_41859_", "_41860_", "_41863_", "_41864_", "_41865_", "_41866_",
    "_41867_", "_41868_", "_41869_", "_41870_", "_41871_", "_41872_",
    "_41873_", "_41874_", "_41876_", "_41877_", "_41878_", "_41879_",
    "_41881_", "_41882_", "_41883_", "_41886_", "_41887_", "_41888_",
    "_41889_", "_41890_", "_41891_", "_41892_", "_41893_", "_41894_",
    "_41895_", "_41896_", "_41897_", "_41898_", "_41899_", "_41900_",
    "_41901_", "_41902_", "_41903_", "_41904_", "_41905_", "_41906_",
    "_41909_", "_41910_", "_41911_", "_41912_", "_41913_", "_41914_",
    "_41915_", "_41917_", "_41918_", "_41919_", "_41920_", "_41921_",
    "_41922_", "_41923_", "_41924_", "_41925_", "_41926_", "_41928_",
    "_41929_", "_41930_", "_41931_", "_41935_", "_41936_", "_41940_",
    "_41941_", "_41942_", "_41943_", "_41946_", "_41947_", "_41948_",
    "_41949_", "_41951_", "_41952_", "_41954_", "_41955_", "_41958_",
    "_41962_", "_41963_", "_41964_", "_41965_", "_41966_", "_41967_",
    "_41969_", "_41970_", "_41971_", "_41972_", "_41975_", "_41976_",
    "_41977_", "_41978_", "_41979_", "_41980_", "_41981_", "_41982_",
    "_41984_", "_41985_", "_41986_", "_41987_", "_41988_", "_41989_",
    "_41991_", "_41992_", "_41993_", "_41996_", "_41997_", "_41998_",
    "_41999_", "_42000_", "_42001_", "_42002_", "_42004_", "_42005_",
    "_42006_", "_42007_", "_42008_", "_42009_", "_42010_", "_42011_",
    "_42012_", "_42013_", "_42016_", "_42017_", "_42020_", "_42021_",
    "_42022_", "_42023_", "_42024_", "_42025_", "_42026_", "_42027_",
    "_42028_", "_42029_", "_42030_", "_42031_", "_42032_", "_42033_",
    "_42034_", "_42035_", "_42036_", "_42037_", "_42039_", "_42040_",
    "_42043_", "_42044_", "_42045_", "_42046_", "_42047_", "_42048_",
    "_42049_", "_42050_", "_42051_", "_42052_", "_42053_", "_42054_",
    "_42055_", "_42056_", "_42057_", "_42058_", "_42059_", "_42060_",
    "_42061_", "_42062_", "_42063_", "_42064_", "_42065_", "_42066_",
    "_42069_", "_42070_", "_42071_", "_42072_", "_42074_", "_42075_",
    "_42076_", "_42077_", "_42080_", "_42081_", "_42082_", "_42083_",
    "_42085_", "_42086_", "_42087_", "_42088_", "_42089_", "_42090_",
    "_42091_", "_42092_", "_42096_", "_42097_", "_42098_", "_42099_",
    "_42100_", "_42101_", "_42102_", "_42103_", "_42104_", "_42105_",
    "_42106_", "_42107_", "_42108_", "_42109_", "_42110_", "_42111_",
    "_42112_", "_42113_", "_42114_", "_42115_", "_42116_", "_42119_",
    "_42120_", "_42121_", "_42122_", "_42123_", "_42124_", "_42125_",
    "_42126_", "_42127_", "_42128_", "_42129_", "_42130_", "_42131_",
    "_42132_", "_42133_", "_42134_", "_42135_", "_42136_", "_42137_",
    "_42138_", "_42140_", "_42141_", "_42143_", "_42144_", "_42145_",
    "_42146_", "_42148_", "_42149_", "_42150_", "_42151_", "_42152_",
    "_42153_", "_42154_", "_42155_", "_42156_", "_42157_", "_42158_",
    "_42159_", "_42160_", "_42161_", "_42162_", "_42165_", "_42166_",
    "_42167_", "_42168_", "_42169_", "_42170_", "_42171_", "_42172_",
    "_42173_", "_42174_", "_42175_", "_42176_", "_42178_", "_42179_",
    "_42180_", "_42181_", "_42182_", "_42183_", "_42184_", "_42185_",
    "_42187_", "_42188_", "_42190_", "_42191_", "_42192_", "_42193_",
    "_42194_", "_42195_", "_42196_", "_42197_", "_42198_", "_42199_",
    "_42200_", "_42201_", "_42202_", "_42203_", "_42204_", "_42205_",
    "_42206_", "_42207_", "_42209_", "_42210_", "_42211_", "_42212_",
    "_42213_", "_42214_", "_42215_", "_42216_", "_42217_", "_42218_",
    "_42219_", "_42220_", "_42221_", "_42222_", "_42223_", "_42224_",
    "_42225_", "_42226_", "_42227_", "_42228_", "_42229_", "_42230_",
    "_42231_", "_42232_", "_42233_", "_42236_", "_42237_", "_42238_",
    "_42239_", "_42240_", "_42241_", "_42242_", "_42243_", "_42244_",
    "_42245_", "_42246_", "_42247_", "_42248_", "_42249_", "_42250_",
    "_42251_", "_42252_", "_42253_", "_42254_", "_42255_", "_42256_",
    "_42259_", "_42260_", "_42261_", "_42262_", "_42263_", "_42264_",
    "_42265_", "_42266_", "_42267_", "_42268_", "_42269_", "_42270_",
    "_42271_", "_42272_", "_42274_", "_42275_", "_42276_", "_42277_",
    "_42280_", "_42281_", "_42282_", "_42283_", "_42284_", "_42285_",
    "_42286_", "_42287_", "_42288_", "_42289_", "_42290_", "_42291_",
    "_42292_", "_42293_", "_42294_", "_42295_", "_42296_", "_42297_",
    "_42298_", "_42299_", "_42300_", "_42303_", "_42304_", "_42305_",
    "_42306_", "_42307_", "_42308_", "_42309_", "_42310_", "_42311_",
    "_42312_", "_42313_", "_42314_", "_42315_", "_42316_", "_42317_",
    "_42318_", "_42320_", "_42321_", "_42322_", "_42323_", "_42326_",
    "_42327_", "_42328_", "_42329_", "_42330_", "_42331_", "_42332_",
    "_42333_", "_42334_", "_42335_", "_42336_", "_42337_", "_42338_",
    "_42339_", "_42340_", "_42341_", "_42342_", "_42343_", "_42344_",
    "_42345_", "_42346_", "_42349_", "_42350_", "_42351_", "_42352_",
    "_42353_", "_42354_", "_42355_", "_42356_", "_42357_", "_42358_",
    "_42359_", "_42360_", "_42361_", "_42362_", "_42363_", "_42364_",
    "_42366_", "_42367_", "_42368_", "_42369_", "_42370_", "_42371_",
    "_42372_", "_42373_", "_42376_", "_42377_", "_42378_", "_42379_",
    "_42380_", "_42381_", "_42382_", "_42383_", "_42384_", "_42385_",
    "_42386_", "_42387_", "_42388_", "_42389_", "_42390_", "_42391_",
    "_42392_", "_42393_", "_42394_", "_42395_", "_42396_", "_42399_",
    "_42400_", "_42401_", "_42402_", "_42403_", "_42404_", "_42405_",
    "_42406_", "_42407_", "_42408_", "_42409_", "_42410_", "_42412_",
    "_42413_", "_42414_", "_42415_", "_42416_", "_42417_", "_42418_",
    "_42419_", "_42422_", "_42423_", "_42424_", "_42425_", "_42426_",
    "_42427_", "_42428_", "_42429_", "_42430_", "_42431_", "_42432_",
    "_42433_", "_42434_", "_42435_", "_42436_", "_42437_", "_42438_",
    "_42439_", "_42440_", "_42441_", "_42442_", "_42445_", "_42446_",
    "_42447_", "_42448_", "_42449_", "_42450_", "_42451_", "_42452_",
    "_42453_", "_42454_", "_42455_", "_42456_", "_42458_", "_42459_",
    "_42461_", "_42462_", "_42463_", "_42464_", "_42465_", "_42466_",
    "_42467_", "_42468_", "_42469_", "_42470_", "_42471_", "_42472_",
    "_42473_", "_42474_", "_42475_", "_42476_", "_42477_", "_42478_",
    "_42480_", "_42481_", "_42483_", "_42484_", "_42485_", "_42486_",
    "_42487_", "_42488_", "_42489_", "_42490_", "_42491_", "_42492_",
    "_42493_", "_42494_", "_42495_", "_42496_", "_42497_", "_42498_",
    "_42499_", "_42502_", "_42503_", "_42504_", "_42505_", "_42506_",
    "_42507_", "_42508_", "_42509_", "_42510_", "_42511_", "_42512_",
    "_42513_", "_42514_", "_42515_", "_42516_", "_42517_", "_42518_",
    "_42519_", "_42520_", "_42521_", "_42522_", "_42523_", "_42524_",
    "_42527_", "_42528_", "_42529_", "_42530_", "_42531_", "_42532_",
    "_42533_", "_42534_", "_42535_", "_42536_", "_42537_", "_42538_",
    "_42539_", "_42540_", "_42541_", "_42542_", "_42544_", "_42545_",
    "_42546_", "_42547_", "_42550_", "_42551_", "_42552_", "_42553_",
    "_42554_", "_42555_", "_42556_", "_42557_", "_42558_", "_42559_",
    "_42560_", "_42561_", "_42562_", "_42563_", "_42564_", "_42565_",
    "_42567_", "_42568_", "_42570_", "_42571_", "_42573_", "_42574_",
    "_42575_", "_42576_", "_42577_", "_42578_", "_42579_", "_42580_",
    "_42581_", "_42582_", "_42583_", "_42584_", "_42585_", "_42586_",
    "_42587_", "_42588_", "_42590_", "_42591_", "_42592_", "_42594_",
    "_42595_", "_42596_", "_42597_", "_42598_", "_42599_", "_42600_",
    "_42601_", "_42602_", "_42603_", "_42604_", "_42605_", "_42606_",
    "_42607_", "_42608_", "_42609_", "_42610_", "_42611_", "_42612_",
    "_42613_", "_42614_", "_42615_", "_42616_", "_42617_", "_42620_",
    "_42621_", "_42622_", "_42623_", "_42624_", "_42625_", "_42626_",
    "_42627_", "_42628_", "_42629_", "_42630_", "_42631_", "_42632_",
    "_42633_", "_42635_", "_42636_", "_42637_", "_42638_", "_42639_",
    "_42641_", "_42642_", "_42643_", "_42645_", "_42646_", "_42647_",
    "_42648_", "_42649_", "_42650_", "_42651_", "_42652_", "_42653_",
    "_42654_", "_42655_", "_42656_", "_42657_", "_42658_", "_42659_",
    "_42660_", "_42661_", "_42662_", "_42663_", "_42665_", "_42666_",
    "_42667_", "_42668_", "_42669_", "_42670_", "_42671_", "_42672_",
    "_42673_", "_42674_", "_42675_", "_42676_", "_42677_", "_42678_",
    "_42679_", "_42680_", "_42681_", "_42682_", "_42685_", "_42686_",
    "_42687_", "_42688_", "_42689_", "_42690_", "_42691_", "_42692_",
    "_42693_", "_42694_", "_42695_", "_42696_", "_42697_", "_42698_",
    "_42699_", "_42700_", "_42701_", "_42702_", "_42703_", "_42704_",
    "_42705_", "_42708_", "_42709_", "_42710_", "_42711_", "_42712_",
    "_42713_", "_42714_", "_42715_", "_42716_", "_42717_", "_42718_",
    "_42719_", "_42720_", "_42721_", "_42722_", "_42723_", "_42725_",
    "_42726_", "_42727_", "_42728_", "_42729_", "_42730_", "_42733_",
    "_42734_", "_42735_", "_42736_", "_42737_", "_42738_", "_42739_",
    "_42740_", "_42741_", "_42742_", "_42743_", "_42744_", "_42745_",
    "_42746_", "_42747_", "_42748_", "_42749_", "_42750_", "_42753_",
    "_42754_", "_42755_", "_42756_", "_42757_", "_42758_", "_42759_",
    "_42760_", "_42761_", "_42762_", "_42763_", "_42764_", "_42765_",
    "_42766_", "_42767_", "_42768_", "_42980_", "_42985_", "_42986_",
    "_42989_", "_42990_", "_42991_", "_42992_", "_42993_", "_42994_",
    "_42995_", "_42996_", "_42997_", "_42998_", "_42999_", "_43000_",
    "_43001_", "_43002_", "_43003_", "_43004_", "_43005_", "_43006_",
    "_43007_", "_43008_", "_43009_", "_43010_", "_43011_", "_43150_",
    "_43151_", "_43152_", "_43171_", "_43174_", "_43175_", "_43176_",
    "_43177_", "_43178_", "_43179_", "_43182_", "_43183_", "_43184_",
    "_43186_", "_43187_", "_43188_", "_43190_", "_43191_", "_43193_",
    "_43194_", "_43196_", "_43197_", "_43199_", "_43200_", "_43201_",
    "_43203_", "_43204_", "_43205_", "_43207_", "_43208_", "_43209_",
    "_43656_", "_43658_", "_43659_", "_43660_", "_43661_", "_43662_",
    "_43663_", "_43664_", "_43665_", "_43666_", "_43667_", "_43668_",
    "_43669_", "_43670_", "_43671_", "_43672_", "_43673_", "_43674_",
    "_43675_", "_45368_", "_45446_", "_47206_", "_47697_", "_48522_",
    "_51787_", "_55919_", "_55920_", "_55921_", "_55922_", "_55923_",
    "_55924_", "_55925_", "_55926_", "_55927_", "_57310_", "_57312_",
    "_57313_", "_57314_", "_57315_", "_57316_", "_57317_", "_57318_",
    "_57319_", "_57320_", "_57321_", "_57322_", "_57324_", "_57325_",
    "_57327_", "_57328_", "_57329_", "_57330_", "_57331_", "_57332_",
    "_57333_", "_57334_", "_57335_", "_57336_", "_57337_", "_57339_",
    "_57341_", "_57342_", "_57343_", "_57344_", "_57345_", "_57346_",
    "_57347_", "_57348_", "_57349_", "_57350_", "_57351_", "_57352_",
    "_57353_", "_57354_", "_57355_", "_57356_", "_57357_", "_57358_",
    "_57359_", "_57360_", "_57361_", "_57362_", "_57363_", "_57364_",
    "_57365_", "_57366_", "_57367_", "_57368_", "_57369_", "_57370_",
    "_57371_", "_57372_", "_57373_", "_57374_", "_57375_", "_57376_",
    "_57377_", "_57378_", "_57379_", "_57380_", "_57381_", "_57382_",
    "_57383_", "_57384_", "_57385_", "_57386_", "_57387_", "_57388_",
    "_57389_", "_57390_", "_57391_", "_57392_", "_57393_", "_57394_",
    "_57395_", "_57397_", "_57422_", "_57423_", "_57424_", "_57425_",
    "_57426_", "_57430_", "_57431_", "_57436_", "_57439_", "_58486_",
    "fanout11075", "fanout11084", "fanout11085", "fanout11095", "fanout11098", "fanout11115",
    "fanout19217", "fanout19510", "fanout19511", "fanout19515", "fanout19517", "fanout19524",
    "fanout19530", "rebuffer17818", "rebuffer17823", "rebuffer17824", "rebuffer17825", "rebuffer17826",
    "rebuffer17836", "rebuffer17837", "rebuffer17838", "rebuffer17840", "rebuffer17841", "rebuffer17842",
    "rebuffer17843", "rebuffer17870", "rebuffer17881", "rebuffer17898", "rebuffer17899", "rebuffer17900",
    "rebuffer18608", "rebuffer18625", "rebuffer18634", "rebuffer18635", "rebuffer18636", "rebuffer18637",
    "rebuffer18638", "rebuffer18639", "rebuffer18651", "rebuffer18833", "rebuffer18834", "rebuffer18839",
    "rebuffer19140", "rebuffer19141", "rebuffer4079", "rebuffer5037", "rebuffer6237", "rebuffer6238",
    "rebuffer6239", "rebuffer6574", "rebuffer6579", "rebuffer6580", "rebuffer6583", "rebuffer6584",
    "rebuffer6587", "rebuffer6589", "rebuffer6590", "rebuffer6591", "rebuffer6594", "rebuffer6595",
    "rebuffer6596", "rebuffer6597", "rebuffer6598", "rebuffer6600", "rebuffer6601", "rebuffer6602",
    "rebuffer6603", "rebuffer6604", "rebuffer6608", "rebuffer6613", "rebuffer6614", "rebuffer6615",
    "rebuffer6616", "rebuffer6617", "rebuffer6618", "rebuffer6619", "rebuffer6620", "rebuffer6621",
    "rebuffer6622", "rebuffer6624", "rebuffer6625", "rebuffer6626", "rebuffer6627", "rebuffer6630",
    "rebuffer6631", "rebuffer6632", "rebuffer6635", "rebuffer6637", "rebuffer6644", "rebuffer6645",
    "rebuffer6646", "rebuffer6654", "rebuffer6656", "rebuffer6657", "rebuffer6658", "rebuffer6659",
    "rebuffer6660", "rebuffer6661", "rebuffer6662", "rebuffer6701", "rebuffer6703", "rebuffer6705",
    "rebuffer6706", "rebuffer6707", "rebuffer6708", "rebuffer6709", "rebuffer6711", "rebuffer6712",
    "rebuffer6713", "rebuffer6714", "rebuffer6715", "rebuffer6716", "rebuffer6717", "rebuffer6718",
    "rebuffer6719", "rebuffer6720", "rebuffer6721", "rebuffer6722", "rebuffer6723", "rebuffer6724",
    "rebuffer6725", "rebuffer6726", "rebuffer6727", "rebuffer6728", "rebuffer6729", "rebuffer6730",
    "rebuffer6731", "rebuffer6732", "rebuffer6740", "rebuffer6741", "rebuffer6742", "rebuffer6743",
    "rebuffer6744", "rebuffer6745", "rebuffer6746", "rebuffer6747", "rebuffer6748", "rebuffer6751",
    "rebuffer6752", "rebuffer6753", "rebuffer6754", "rebuffer6755", "rebuffer6756", "rebuffer6757",
    "rebuffer6758", "rebuffer6759", "rebuffer6760", "rebuffer6870", "rebuffer6885", "rebuffer6886",
    "rebuffer6887", "rebuffer6889", "rebuffer6893", "rebuffer6894", "rebuffer6895", "rebuffer6896",
    "rebuffer6897", "rebuffer6898", "rebuffer6899", "rebuffer6900", "rebuffer6901", "rebuffer6902",
    "rebuffer6903", "rebuffer6904", "rebuffer6905", "rebuffer6906", "rebuffer6907", "rebuffer6908",
    "rebuffer6909", "rebuffer6910", "rebuffer6949", "rebuffer6950", "rebuffer6952", "rebuffer6953",
    "rebuffer6984", "rebuffer6985", "rebuffer6986", "rebuffer6987", "rebuffer6988", "rebuffer6989",
    "rebuffer6990", "rebuffer6991", "rebuffer6992", "rebuffer6993", "rebuffer6994", "rebuffer6995",
    "rebuffer6996", "rebuffer6997", "rebuffer6998", "rebuffer6999", "rebuffer7000", "rebuffer7001",
    "rebuffer7003", "rebuffer7004", "rebuffer7005", "rebuffer7006", "rebuffer7007", "rebuffer7008",
    "rebuffer7009", "rebuffer7010", "rebuffer7011", "rebuffer7012", "rebuffer7013", "rebuffer7014",
    "rebuffer7015", "rebuffer7016", "rebuffer7017", "rebuffer7018", "rebuffer7019", "rebuffer7020",
    "rebuffer7021", "rebuffer7022", "rebuffer7023", "rebuffer7024", "rebuffer7025", "rebuffer7026",
    "rebuffer7027", "rebuffer7028", "rebuffer7055", "rebuffer7056", "rebuffer7058", "rebuffer7059",
    "rebuffer7060", "rebuffer7061", "rebuffer7062", "rebuffer7063", "rebuffer7064", "rebuffer7066",
    "rebuffer7067", "rebuffer7068", "rebuffer7069", "rebuffer7070", "rebuffer7071", "rebuffer7072",
    "rebuffer7073", "rebuffer7074", "rebuffer7075", "rebuffer7076", "rebuffer7077", "rebuffer7078",
    "rebuffer7079", "rebuffer7080", "rebuffer7081", "rebuffer7082", "rebuffer7083", "rebuffer7084",
    "rebuffer7085", "rebuffer7086", "rebuffer7087", "rebuffer7089", "rebuffer7090", "rebuffer7091",
    "rebuffer7092", "rebuffer7093", "rebuffer7094", "rebuffer7095", "rebuffer7096", "rebuffer7097",
    "rebuffer7098", "rebuffer7099", "rebuffer7100", "rebuffer7101", "rebuffer7102", "rebuffer7103",
    "rebuffer7104", "rebuffer7105", "rebuffer7106", "rebuffer7107", "rebuffer7108", "rebuffer7109",
    "rebuffer7110", "rebuffer7111", "rebuffer7112", "rebuffer7113", "rebuffer7114", "rebuffer7115",
    "rebuffer7131", "rebuffer7158", "rebuffer7159", "rebuffer7160", "rebuffer7161", "rebuffer7162",
    "rebuffer7163", "rebuffer7164", "rebuffer7165", "rebuffer7166", "rebuffer7167", "rebuffer7175",
    "rebuffer7211", "rebuffer7212", "rebuffer7213", "rebuffer7214", "rebuffer7224", "rebuffer8432",
    "rebuffer8601", "rebuffer8603", "rebuffer8625", "rebuffer8626", "rebuffer8684", "rebuffer8695",
    "rebuffer9410", "rebuffer9530", "rebuffer9581", "rebuffer9582", "rebuffer9599", "rebuffer9608",
    "rebuffer9609", "rebuffer9610", "rebuffer9614", "rebuffer9746", "rebuffer9747", "rebuffer9750",
    "rebuffer9751", "remap18040", "remap18131", "remap18243", "remap18256", "remap18257",
    "remap18272",
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hogfish_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hogfish_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hogfish_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hogfish_mbist.sdc"]

# Macros from the kit
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is inserted in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and stitched by placement"

# Scan pins outside shift mode carry the notification interface's budget, since
# the tester drives them from the same side as the buffer manager
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a chain segment for half a cycle where the chain changes clock or root branch"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cross.request", "u_ring_cross.acknowledge", "u_ring_cross.busy", "u_ring_cross.ready", "u_tap.mbist_start", "u_tap.tap_reset", "u_mbist.done", "u_mbist.fail", "u_mbist.fail_macro"]
reason = "levels of the ring handshake and the MBIST start, abort and status, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cross.held_address", "u_ring_cross.held_wdata", "u_ring_cross.held_write", "u_ring_cross.rdata"]
reason = "request and answer words are held stable while the four-phase handshake is open, and are loaded only under the synchronized request or acknowledge"

# Resets in service and MBIST
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.released", "u_bist_reset.meta", "u_bist_reset.released", "u_ring_reset.meta", "u_ring_reset.released"]
reason = "asserted at any time, released through the two-stage reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset.meta", "u_tap_reset.released"]
reason = "asserted at any time, released through the TAP's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["u_tap.mbist_session", "u_tap.mbist_start", "u_tap.scan_ring"]
reason = "the test holds assert the core and ring reset synchronizers asynchronously and are released through them"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
to = ["u_tap.mbist_session", "u_tap.u_scan_core.stored", "u_tap.scan_ring", "u_tap.mbist_start"]
reason = "the reset pins clear the TAP's hold flops and MBIST start level asynchronously; outside Update-IR of a test instruction each of them holds its own value or loads 0, so its input equals the cleared value when the pin is released and no metastable state can follow"

# Resets in the scan modes
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "ring_rst_n"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives each domain reset straight from its pin"

# Scan output
[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
reason = "the last element of chain 7 drives scan_out, which carries data only in shift mode with both scan clocks from one tester source"

# Power: the sustained workload, fed at the six TopMetal2 taps of each rail,
# three on the north edge and three on the south edge
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal2", 313.4, 1551.34], ["TopMetal2", 940.1, 1551.34], ["TopMetal2", 1566.7, 1551.34],
               ["TopMetal2", 313.4, 39.34], ["TopMetal2", 940.1, 39.34], ["TopMetal2", 1566.7, 39.34]]
sources.VSS = [["TopMetal2", 313.4, 1618.94], ["TopMetal2", 940.1, 1618.94], ["TopMetal2", 1566.7, 1618.94],
               ["TopMetal2", 313.4, 31.34], ["TopMetal2", 940.1, 31.34], ["TopMetal2", 1566.7, 31.34]]

# Design review fixes, each undone by one patch and caught by the run named. The
# patch changes the ECO's copy of the RTL, which make eco-sources writes
[[fault]]
patch = "tests/cases/faults/ring_view_forward.patch"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults/credit_bypass.patch"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults/timestamp_forward.patch"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults/due_clamp.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/faults/grant_outstanding.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/faults/dequeue_clamp.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/enable_ahead.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/cases/faults/emptied_exclusion.patch"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults/link_word_forward.patch"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults/next_link_forward.patch"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults/tail_cancel.patch"
fails = "bench:run/test=ring_hazards"

[[fault]]
patch = "tests/cases/faults/start_up_compare.patch"
command = "make start-up-rtl START_UP_MODES=four-state"
says = "Start-up: FAIL"

[[fault]]
patch = "tests/cases/faults/second_half_block.patch"
fails = "bench:run/test=rate_change"
