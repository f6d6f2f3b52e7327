# Frozen start of the release 1.1 ECO
# Written by scripts/eco_frozen.py of commit 6308378 from the ECO's 6_frozen.rpt.
[frozen]
start = "build/route/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "The registers listed are those that release 1.1 removes. Every other name is a dead gate of a fan-in cone that the ECO replaced, swept after the new cone took over its load. The check does not count fill, which the ECO takes out and lays again around its cells, nor the antenna diodes that the sweep removes with their gates."
except = [
  "u_core.u_ring.core_in_reset_q$_DFF_PN0_",
  "_37732_",
  "_37733_",
  "_37735_",
  "_37737_",
  "_37739_",
  "_37741_",
  "_37742_",
  "_37743_",
  "_37745_",
  "_37747_",
  "_37749_",
  "_37752_",
  "_37753_",
  "_37754_",
  "_37755_",
  "_37756_",
  "_37759_",
  "_37761_",
  "_37763_",
  "_37766_",
  "_37767_",
  "_37768_",
  "_37770_",
  "_37772_",
  "_37774_",
  "_37777_",
  "_37778_",
  "_37779_",
  "_37780_",
  "_37781_",
  "_37782_",
  "_37789_",
  "_37801_",
  "_37802_",
  "_37805_",
  "_37809_",
  "_37811_",
  "_37815_",
  "_37819_",
  "_37820_",
  "_37821_",
  "_37822_",
  "_37842_",
  "_37843_",
  "_37846_",
  "_37848_",
  "_37851_",
  "_37852_",
  "_37860_",
  "_37862_",
  "_37863_",
  "_37864_",
  "_37865_",
  "_37884_",
  "_37885_",
  "_37887_",
  "_37892_",
  "_37893_",
  "_37895_",
  "_37897_",
  "_37898_",
  "_37900_",
  "_37902_",
  "_37903_",
  "_37904_",
  "_37905_",
  "_37907_",
  "_37909_",
  "_37912_",
  "_37915_",
  "_37916_",
  "_37917_",
  "_37919_",
  "_37922_",
  "_37924_",
  "_37927_",
  "_37928_",
  "_37929_",
  "_37930_",
  "_37931_",
  "_37933_",
  "_37935_",
  "_37937_",
  "_37940_",
  "_37941_",
  "_37943_",
  "_37945_",
  "_37947_",
  "_37949_",
  "_37950_",
  "_37951_",
  "_37952_",
  "_37953_",
  "_37954_",
  "_37962_",
  "_37963_",
  "_37971_",
  "_37972_",
  "_37973_",
  "_37974_",
  "_37997_",
  "_37998_",
  "_38000_",
  "_38002_",
  "_38004_",
  "_38006_",
  "_38007_",
  "_38008_",
  "_38010_",
  "_38012_",
  "_38015_",
  "_38017_",
  "_38018_",
  "_38019_",
  "_38020_",
  "_38021_",
  "_38022_",
  "_38024_",
  "_38026_",
  "_38028_",
  "_38030_",
  "_38031_",
  "_38032_",
  "_38034_",
  "_38036_",
  "_38038_",
  "_38040_",
  "_38041_",
  "_38042_",
  "_38043_",
  "_38044_",
  "_38045_",
  "_38046_",
  "_38049_",
  "_38054_",
  "_38055_",
  "_38057_",
  "_38059_",
  "_38060_",
  "_38063_",
  "_38065_",
  "_38066_",
  "_38067_",
  "_38068_",
  "_38070_",
  "_38072_",
  "_38074_",
  "_38076_",
  "_38077_",
  "_38078_",
  "_38080_",
  "_38082_",
  "_38084_",
  "_38086_",
  "_38087_",
  "_38088_",
  "_38089_",
  "_38090_",
  "_38091_",
  "_38092_",
  "_38094_",
  "_38099_",
  "_38100_",
  "_38102_",
  "_38104_",
  "_38105_",
  "_38107_",
  "_38109_",
  "_38110_",
  "_38111_",
  "_38112_",
  "_38135_",
  "_38136_",
  "_38138_",
  "_38140_",
  "_38142_",
  "_38144_",
  "_38145_",
  "_38146_",
  "_38148_",
  "_38150_",
  "_38152_",
  "_38154_",
  "_38155_",
  "_38156_",
  "_38157_",
  "_38158_",
  "_38159_",
  "_38160_",
  "_38162_",
  "_38167_",
  "_38168_",
  "_38170_",
  "_38172_",
  "_38173_",
  "_38175_",
  "_38177_",
  "_38178_",
  "_38179_",
  "_38180_",
  "_38182_",
  "_38184_",
  "_38186_",
  "_38188_",
  "_38189_",
  "_38190_",
  "_38192_",
  "_38194_",
  "_38196_",
  "_38198_",
  "_38199_",
  "_38200_",
  "_38201_",
  "_38202_",
  "_38203_",
  "_38205_",
  "_38207_",
  "_38209_",
  "_38211_",
  "_38212_",
  "_38213_",
  "_38215_",
  "_38217_",
  "_38219_",
  "_38221_",
  "_38222_",
  "_38223_",
  "_38224_",
  "_38225_",
  "_38226_",
  "_38248_",
  "_38249_",
  "_38275_",
  "_38277_",
  "_38278_",
  "_38279_",
  "_38280_",
  "_38281_",
  "_38282_",
  "_38284_",
  "_38285_",
  "_38287_",
  "_38288_",
  "_38291_",
  "_38292_",
  "_38293_",
  "_38294_",
  "_38299_",
  "_38301_",
  "_38303_",
  "_38304_",
  "_38306_",
  "_38308_",
  "_38311_",
  "_38313_",
  "_38316_",
  "_38318_",
  "_38321_",
  "_38323_",
  "_38325_",
  "_38327_",
  "_38329_",
  "_38331_",
  "_38333_",
  "_38334_",
  "_38335_",
  "_38336_",
  "_38337_",
  "_38338_",
  "_38339_",
  "_38340_",
  "_38341_",
  "_38342_",
  "_38343_",
  "_38344_",
  "_38345_",
  "_38346_",
  "_38347_",
  "_38348_",
  "_38349_",
  "_38350_",
  "_38351_",
  "_38356_",
  "_38357_",
  "_38362_",
  "_38363_",
  "_38364_",
  "_38365_",
  "_39005_",
  "_39006_",
  "_39007_",
  "_39008_",
  "_39009_",
  "_40162_",
  "_40164_",
  "_40168_",
  "_40169_",
  "_40171_",
  "_40172_",
  "_40173_",
  "_40174_",
  "_40175_",
  "_40176_",
  "_40177_",
  "_40178_",
  "_40179_",
  "_40180_",
  "_40181_",
  "_40182_",
  "_40183_",
  "_40184_",
  "_40186_",
  "_40188_",
  "_40190_",
  "_40193_",
  "_40194_",
  "_40201_",
  "_40284_",
  "_40285_",
  "_40292_",
  "_40295_",
  "_40297_",
  "_40298_",
  "_40311_",
  "_40312_",
  "_40313_",
  "_40314_",
  "_40315_",
  "_40316_",
  "_40317_",
  "_40318_",
  "_40319_",
  "_40320_",
  "_40324_",
  "_40325_",
  "_40326_",
  "_40327_",
  "_40328_",
  "_40329_",
  "_40330_",
  "_40331_",
  "_40336_",
  "_40337_",
  "_40339_",
  "_40340_",
  "_40341_",
  "_40342_",
  "_40343_",
  "_40344_",
  "_40346_",
  "_40347_",
  "_40348_",
  "_40349_",
  "_40350_",
  "_40351_",
  "_40352_",
  "_40353_",
  "_40354_",
  "_40355_",
  "_40356_",
  "_40357_",
  "_40358_",
  "_40359_",
  "_40360_",
  "_40361_",
  "_40362_",
  "_40363_",
  "_40364_",
  "_40365_",
  "_40366_",
  "_40367_",
  "_40449_",
  "_40457_",
  "_40458_",
  "_40463_",
  "_40464_",
  "_40469_",
  "_40480_",
  "_40481_",
  "_40482_",
  "_40483_",
  "_40484_",
  "_40485_",
  "_40486_",
  "_40487_",
  "_40488_",
  "_40489_",
  "_40490_",
  "_40491_",
  "_40492_",
  "_40493_",
  "_40494_",
  "_40495_",
  "_40496_",
  "_40501_",
  "_40502_",
  "_40507_",
  "_40508_",
  "_40509_",
  "_40511_",
  "_40512_",
  "_40513_",
  "_40514_",
  "_40515_",
  "_40517_",
  "_40518_",
  "_40519_",
  "_40520_",
  "_40521_",
  "_40522_",
  "_40523_",
  "_40524_",
  "_40525_",
  "_40526_",
  "_40527_",
  "_40528_",
  "_40529_",
  "_40530_",
  "_40531_",
  "_40533_",
  "_40534_",
  "_45816_",
  "_45843_",
  "_45844_",
  "_45846_",
  "_45849_",
  "_45850_",
  "_45852_",
  "_45853_",
  "_45856_",
  "_45941_",
  "_45944_",
  "_45952_",
  "_45953_",
  "_45954_",
  "_45955_",
  "_45957_",
  "_45958_",
  "_45959_",
  "_45960_",
  "_45962_",
  "_45964_",
  "_45967_",
  "_45970_",
  "_45973_",
  "_45974_",
  "_45975_",
  "_45977_",
  "_45980_",
  "_45981_",
  "_45982_",
  "_45985_",
  "_45989_",
  "_45990_",
  "_45992_",
  "_45993_",
  "_45994_",
  "_45995_",
  "_45997_",
  "_45998_",
  "_46000_",
  "_46003_",
  "_46004_",
  "_46005_",
  "_46006_",
  "_46008_",
  "_46009_",
  "_46010_",
  "_46011_",
  "_46013_",
  "_46014_",
  "_46017_",
  "_46018_",
  "_46020_",
  "_46021_",
  "_46022_",
  "_46024_",
  "_46027_",
  "_46028_",
  "_46029_",
  "_46032_",
  "_46033_",
  "_46034_",
  "_46036_",
  "_46038_",
  "_46040_",
  "_46041_",
  "_46042_",
  "_46044_",
  "_46047_",
  "_46048_",
  "_46049_",
  "_46052_",
  "_46054_",
  "_46056_",
  "_46057_",
  "_46058_",
  "_46059_",
  "_46060_",
  "_46062_",
  "_46063_",
  "_46065_",
  "_46068_",
  "_46069_",
  "_46070_",
  "_46071_",
  "_46073_",
  "_46074_",
  "_46075_",
  "_46076_",
  "_46077_",
  "_46081_",
  "_46082_",
  "_46084_",
  "_46085_",
  "_46087_",
  "_46090_",
  "_46091_",
  "_46092_",
  "_46095_",
  "_46096_",
  "_46097_",
  "_46098_",
  "_46100_",
  "_46101_",
  "_46105_",
  "_46107_",
  "_46109_",
  "_46112_",
  "_46113_",
  "_46116_",
  "_46119_",
  "_46120_",
  "_46121_",
  "_46122_",
  "_46123_",
  "_46124_",
  "_46126_",
  "_46127_",
  "_46129_",
  "_46133_",
  "_46135_",
  "_46137_",
  "_46138_",
  "_46139_",
  "_46140_",
  "_46141_",
  "_46144_",
  "_46146_",
  "_46148_",
  "_46149_",
  "_46150_",
  "_46151_",
  "_46152_",
  "_46153_",
  "_46155_",
  "_46156_",
  "_46161_",
  "_46162_",
  "_46163_",
  "_46164_",
  "_46165_",
  "_46166_",
  "_46168_",
  "_46169_",
  "_46170_",
  "_46172_",
  "_46173_",
  "_46174_",
  "_46176_",
  "_46178_",
  "_46181_",
  "_46182_",
  "_46184_",
  "_46185_",
  "_46186_",
  "_46187_",
  "_46188_",
  "_46189_",
  "_46191_",
  "_46192_",
  "_46194_",
  "_46197_",
  "_46198_",
  "_46199_",
  "_46200_",
  "_46205_",
  "_46206_",
  "_46208_",
  "_46209_",
  "_46210_",
  "_46211_",
  "_46213_",
  "_46224_",
  "_46225_",
  "_46227_",
  "_46228_",
  "_46229_",
  "_46231_",
  "_46235_",
  "place10895",
  "place10893",
  "_46324_",
  "_46325_",
  "_46327_",
  "_46329_",
  "_46331_",
  "_46332_",
  "_46337_",
  "_46338_",
  "_46340_",
  "_46341_",
  "_46347_",
  "_46348_",
  "_46363_",
  "_46364_",
  "_46366_",
  "_46368_",
  "_46369_",
  "_46370_",
  "_46371_",
  "_46372_",
  "_46376_",
  "_46377_",
  "_46379_",
  "_46380_",
  "_46382_",
  "_46383_",
  "_46385_",
  "_46386_",
  "_46387_",
  "_46388_",
  "_46389_",
  "_46394_",
  "_46396_",
  "_46397_",
  "_46400_",
  "_46401_",
  "_46402_",
  "_46403_",
  "_46404_",
  "_46407_",
  "_46408_",
  "_46409_",
  "_46412_",
  "_46413_",
  "_46414_",
  "_46417_",
  "_46498_",
  "_46499_",
  "_46501_",
  "_46509_",
  "_46510_",
  "_46515_",
  "_46516_",
  "_46521_",
  "_46522_",
  "_46536_",
  "_46537_",
  "_46538_",
  "_46539_",
  "_46540_",
  "_46541_",
  "_46542_",
  "_46543_",
  "_46544_",
  "_46545_",
  "_46546_",
  "_46547_",
  "_46548_",
  "_46550_",
  "_46551_",
  "_46556_",
  "_46557_",
  "_46559_",
  "_46560_",
  "_46561_",
  "_46562_",
  "_46563_",
  "_46569_",
  "_46570_",
  "_46571_",
  "_46572_",
  "_46575_",
  "_46576_",
  "_46577_",
  "_46578_",
  "_46583_",
  "_46584_",
  "_46585_",
  "_46588_",
  "_46589_",
  "_46590_",
  "_46591_",
  "_46592_",
  "_46671_",
  "_46672_",
  "_46673_",
  "_46674_",
  "_46675_",
  "place10804",
  "_46679_",
  "_46683_",
  "_46684_",
  "_46685_",
  "_46686_",
  "_46687_",
  "_46688_",
  "_46689_",
  "_46690_",
  "_46691_",
  "_46692_",
  "_46693_",
  "_46694_",
  "_46695_",
  "_46696_",
  "_46697_",
  "_46698_",
  "_46699_",
  "_46703_",
  "place10805",
  "_46792_",
  "_46793_",
  "_46795_",
  "_46797_",
  "_46798_",
  "_46803_",
  "_46804_",
  "_46806_",
  "_46807_",
  "_46808_",
  "_46809_",
  "_46810_",
  "_46811_",
  "_46812_",
  "_46829_",
  "_46830_",
  "_46831_",
  "_46834_",
  "_46835_",
  "_46839_",
  "_46840_",
  "_46843_",
  "_46844_",
  "_46845_",
  "_46846_",
  "_46847_",
  "_46848_",
  "_46849_",
  "_46850_",
  "_46855_",
  "_46856_",
  "_46858_",
  "_46859_",
  "_46860_",
  "_46861_",
  "_46863_",
  "_46864_",
  "_46867_",
  "_46868_",
  "_46869_",
  "_46870_",
  "_46871_",
  "_46872_",
  "_46873_",
  "_46874_",
  "_46875_",
  "_46876_",
  "_46877_",
  "_46878_",
  "_46879_",
  "_46880_",
  "_46881_",
  "_46882_",
  "_46883_",
  "_46963_",
  "_46964_",
  "_46966_",
  "_46973_",
  "_46974_",
  "_46979_",
  "_46980_",
  "_46984_",
  "_46985_",
  "_47000_",
  "_47001_",
  "_47002_",
  "_47003_",
  "_47004_",
  "_47005_",
  "_47008_",
  "_47009_",
  "_47010_",
  "_47011_",
  "_47012_",
  "_47013_",
  "_47014_",
  "_47015_",
  "_47020_",
  "_47021_",
  "_47026_",
  "_47027_",
  "_47030_",
  "_47031_",
  "_47032_",
  "_47033_",
  "_47034_",
  "_47035_",
  "_47036_",
  "_47037_",
  "_47038_",
  "_47039_",
  "_47040_",
  "_47041_",
  "_47042_",
  "_47045_",
  "_47046_",
  "_47047_",
  "_47048_",
  "_47049_",
  "_47050_",
  "_47051_",
  "_47052_",
  "_47053_",
  "_47054_",
  "_47055_",
  "_47056_",
  "_47059_",
  "_47060_",
  "_47061_",
  "_47062_",
  "_47063_",
  "_47064_",
  "_47065_",
  "_47066_",
  "_47067_",
  "_47068_",
  "_47069_",
  "_47070_",
  "_47071_",
  "_47072_",
  "_47073_",
  "_47074_",
  "place10566",
  "place10557",
  "place10554",
  "place10556",
  "place10555",
  "place10460",
  "place10461",
  "place10455",
  "place10457",
  "place10456",
  "place10458",
  "place10459",
  "place10385",
  "place10384",
  "place10383",
  "place10380",
  "place10382",
  "place10381",
  "place10389",
  "place10390",
  "place10278",
  "place10277",
  "place10261",
  "_48125_",
  "_48126_",
  "_48128_",
  "_48129_",
  "_48130_",
  "_48131_",
  "place10081",
  "_49615_",
  "_49616_",
  "_49618_",
  "_49625_",
  "_49627_",
  "_49661_",
  "_49664_",
  "_49665_",
  "_49667_",
  "_49668_",
  "_49669_",
  "_49670_",
  "_49672_",
  "_49673_",
  "_49678_",
  "_49679_",
  "_49681_",
  "_49682_",
  "_49684_",
  "_49685_",
  "_49687_",
  "_49688_",
  "_49690_",
  "_49691_",
  "_49696_",
  "_49698_",
  "_49699_",
  "_49702_",
  "_49703_",
  "_49705_",
  "_49706_",
  "_49707_",
  "_49711_",
  "_49712_",
  "_49713_",
  "_49716_",
  "_49717_",
  "_49718_",
  "_49721_",
  "_49722_",
  "_49723_",
  "_49725_",
  "_49726_",
  "_49727_",
  "_49730_",
  "_49731_",
  "_49732_",
  "_49736_",
  "_49737_",
  "_49738_",
  "_49742_",
  "_49743_",
  "_49744_",
  "_49747_",
  "_49748_",
  "_49749_",
  "_49752_",
  "_49753_",
  "_49754_",
  "_49757_",
  "_49759_",
  "_49760_",
  "_49762_",
  "_49763_",
  "_49764_",
  "_49766_",
  "_49767_",
  "_49768_",
  "_49770_",
  "_49771_",
  "_49772_",
  "_49776_",
  "_49777_",
  "_49778_",
  "_49780_",
  "_49781_",
  "_49782_",
  "_49784_",
  "_49785_",
  "_49786_",
  "_49789_",
  "_49790_",
  "_49791_",
  "_49794_",
  "_49795_",
  "_49796_",
  "_49799_",
  "_49800_",
  "_49801_",
  "_49803_",
  "_49804_",
  "_49805_",
  "_49808_",
  "_49809_",
  "_49810_",
  "_49813_",
  "_49814_",
  "_49815_",
  "_51173_",
  "_51175_",
  "_51177_",
  "_51181_",
  "_51185_",
  "_51186_",
  "_51187_",
  "_51188_",
  "_51189_",
  "_51190_",
  "_51191_",
  "_51192_",
  "_51193_",
  "_51194_",
  "_51195_",
  "_51196_",
  "_51197_",
  "_51198_",
  "_51199_",
  "_51200_",
  "_51201_",
  "_51202_",
  "_51203_",
  "_51204_",
  "_51205_",
  "_51206_",
  "_51207_",
  "_51208_",
  "_51210_",
  "_51211_",
  "_51213_",
  "_51214_",
  "_51215_",
  "_51216_",
  "_51217_",
  "_51218_",
  "_51219_",
  "_51220_",
  "_51221_",
  "_51222_",
  "_51223_",
  "_51224_",
  "_51225_",
  "_51226_",
  "_51227_",
  "_51228_",
  "_51230_",
  "_51231_",
  "_51232_",
  "_51233_",
  "_51234_",
  "_51236_",
  "_51237_",
  "_51238_",
  "_51239_",
  "_51240_",
  "_51241_",
  "_51242_",
  "_51243_",
  "_51244_",
  "_51245_",
  "_51246_",
  "_51247_",
  "_51248_",
  "_51249_",
  "_51250_",
  "_51251_",
  "_51252_",
  "_51255_",
  "_51256_",
  "_51257_",
  "_51258_",
  "_51259_",
  "_51260_",
  "_51261_",
  "_51262_",
  "_51263_",
  "_51266_",
  "_51267_",
  "_51268_",
  "_51269_",
  "_51270_",
  "_51271_",
  "_51272_",
  "_51273_",
  "_51274_",
  "_51275_",
  "_51276_",
  "_51277_",
  "_51278_",
  "_51279_",
  "_51280_",
  "_51282_",
  "_51283_",
  "_51284_",
  "_51285_",
  "_51286_",
  "_51287_",
  "_51288_",
  "_51289_",
  "_51290_",
  "_51291_",
  "_51292_",
  "_51293_",
  "_51295_",
  "_51296_",
  "_51297_",
  "_51298_",
  "_51299_",
  "_51300_",
  "_51301_",
  "_51302_",
  "_51303_",
  "_51304_",
  "_51305_",
  "_51306_",
  "_51308_",
  "_51309_",
  "_51310_",
  "_51311_",
  "_51312_",
  "_51313_",
  "_51314_",
  "_51315_",
  "_51316_",
  "_51317_",
  "_51318_",
  "_51319_",
  "_51320_",
  "_51321_",
  "_51322_",
  "_51324_",
  "_51325_",
  "_51326_",
  "_51327_",
  "_51328_",
  "_51329_",
  "_51330_",
  "_51331_",
  "_51332_",
  "_51334_",
  "_51335_",
  "_51336_",
  "_51337_",
  "_51338_",
  "_51339_",
  "_51340_",
  "_51341_",
  "_51342_",
  "_51343_",
  "_51344_",
  "_51345_",
  "_51346_",
  "_51347_",
  "_51348_",
  "_51349_",
  "_51350_",
  "_51352_",
  "_51353_",
  "_51354_",
  "_51355_",
  "_51357_",
  "_51358_",
  "_51359_",
  "_51360_",
  "_51361_",
  "_51362_",
  "_51363_",
  "_51364_",
  "_51365_",
  "_51366_",
  "_51367_",
  "_51368_",
  "_51369_",
  "_51370_",
  "_51371_",
  "_51372_",
  "_51373_",
  "_51374_",
  "_51375_",
  "_51376_",
  "_51377_",
  "_51379_",
  "_51380_",
  "_51381_",
  "_51383_",
  "_51384_",
  "_51385_",
  "_51386_",
  "_51387_",
  "_51388_",
  "_51389_",
  "_51390_",
  "_51391_",
  "_51392_",
  "_51393_",
  "_51394_",
  "_51395_",
  "_51399_",
  "_51400_",
  "_51401_",
  "_51402_",
  "_51403_",
  "_51407_",
  "_51411_",
  "_51412_",
  "_51413_",
  "_51414_",
  "_51415_",
  "_51416_",
  "_51417_",
  "_51418_",
  "_51419_",
  "_51420_",
  "_51421_",
  "_51422_",
  "_51423_",
  "_51424_",
  "_51425_",
  "_51426_",
  "_51427_",
  "_51431_",
  "_51516_",
  "_51517_",
  "_51519_",
  "_51521_",
  "_51528_",
  "_51529_",
  "_51531_",
  "_51532_",
  "_51533_",
  "_51534_",
  "_51551_",
  "_51552_",
  "_51553_",
  "_51554_",
  "_51555_",
  "_51556_",
  "_51559_",
  "_51560_",
  "_51561_",
  "_51562_",
  "_51563_",
  "_51566_",
  "_51567_",
  "_51568_",
  "_51569_",
  "_51570_",
  "_51572_",
  "_51573_",
  "_51575_",
  "_51576_",
  "_51577_",
  "_51578_",
  "_51579_",
  "_51585_",
  "_51587_",
  "_51588_",
  "_51589_",
  "_51590_",
  "_51591_",
  "_51592_",
  "_51593_",
  "_51596_",
  "_51597_",
  "_51598_",
  "_51601_",
  "_51602_",
  "_51603_",
  "_51604_",
  "_51605_",
  "_51683_",
  "_51684_",
  "_51686_",
  "_51694_",
  "_51695_",
  "_51700_",
  "_51701_",
  "_51702_",
  "_51703_",
  "_51704_",
  "_51705_",
  "_51706_",
  "_51707_",
  "_51719_",
  "_51720_",
  "_51721_",
  "_51722_",
  "_51723_",
  "_51724_",
  "_51725_",
  "_51726_",
  "_51727_",
  "_51728_",
  "_51729_",
  "_51730_",
  "_51731_",
  "_51732_",
  "_51733_",
  "_51734_",
  "_51735_",
  "_51736_",
  "_51738_",
  "_51739_",
  "_51740_",
  "_51741_",
  "_51742_",
  "_51744_",
  "_51745_",
  "_51746_",
  "_51747_",
  "_51748_",
  "_51753_",
  "_51754_",
  "_51755_",
  "_51760_",
  "_51761_",
  "_51762_",
  "_51763_",
  "_51764_",
  "_51769_",
  "_51770_",
  "_51771_",
  "_51774_",
  "_51775_",
  "_51776_",
  "_51779_",
  "place13928",
  "_54566_",
  "_54580_",
  "_54581_",
  "_54593_",
  "_54594_",
  "_54595_",
  "_54596_",
  "_54597_",
  "_54598_",
  "_54602_",
  "_54603_",
  "_54604_",
  "_54607_",
  "_54611_",
  "_54612_",
  "_54616_",
  "_54618_",
  "_54619_",
  "_54620_",
  "_54621_",
  "_54622_",
  "_54623_",
  "_54628_",
  "_54630_",
  "_54631_",
  "_54632_",
  "_54633_",
  "_54634_",
  "_54635_",
  "_54636_",
  "_54637_",
  "_54704_",
  "_54707_",
  "_54708_",
  "_54710_",
  "_54711_",
  "_54712_",
  "_54713_",
  "_54716_",
  "_54717_",
  "_54718_",
  "_54719_",
  "_55260_",
  "_55261_",
  "_55262_",
  "_55265_",
  "_55266_",
  "_55267_",
  "_55268_",
  "_55273_",
  "_55275_",
  "_55276_",
  "_55279_",
  "_55281_",
  "_55282_",
  "_55283_",
  "_55284_",
  "_55287_",
  "_55288_",
  "_55289_",
  "_55290_",
  "_55291_",
  "_55293_",
  "_55294_",
  "_55295_",
  "_55297_",
  "_55298_",
  "_55383_",
  "_55385_",
  "_55386_",
  "_55389_",
  "_55390_",
  "_55407_",
  "_55408_",
  "_55419_",
  "_55420_",
  "_55431_",
  "_55432_",
  "_55466_",
  "_55467_",
  "_55468_",
  "_55469_",
  "_55470_",
  "_55471_",
  "_55472_",
  "_55473_",
  "_55474_",
  "_55475_",
  "_55476_",
  "_55477_",
  "_55478_",
  "_55479_",
  "_55480_",
  "_55481_",
  "_55482_",
  "_55483_",
  "_55484_",
  "_55485_",
  "_55487_",
  "_55488_",
  "_55489_",
  "_55491_",
  "_55492_",
  "_55493_",
  "_55494_",
  "_55495_",
  "_55498_",
  "_55499_",
  "_55500_",
  "_55501_",
  "_55502_",
  "place13476",
  "place13282",
  "place12350",
  "place12354",
  "place12353",
  "place12351",
  "place12352",
  "place12346",
  "place12348",
  "place12347",
  "place12345",
  "place12344",
  "place12349",
  "place12338",
  "place12340",
  "place12333",
  "place12339",
  "place12337",
  "place12336",
  "place12334",
  "place12335",
  "place12343",
  "place12342",
  "place12341",
  "place11740",
  "place11000",
  "place10874",
  "place10892",
  "place10873",
  "place10891",
  "place10894",
  "place10802",
  "place10801",
  "place10803",
  "place10578",
  "place10563",
  "place10562",
  "place10561",
  "place10560",
  "place10565",
  "place10564",
  "place10558",
  "place10559",
  "place10553",
  "place10472",
  "place10473",
  "place10471",
  "place10470",
  "place10469",
  "place10467",
  "place10466",
  "place10468",
  "place10394",
  "place10395",
  "place10388",
  "place10387",
  "place10386",
  "place10392",
  "place10326",
  "place10324",
  "place10325",
  "place10391",
  "place10280",
  "place10279",
  "place10258",
  "place10257",
  "place10260",
  "place10259",
  "place10236",
  "place10235",
]
