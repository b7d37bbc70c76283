# written by make eco-replaced from the ECO's list of the cells that it changed
[frozen]
except = [
  # the new count-saturated registers, which join the clock trees' leaf nets
  "*.u_monitor.saturated$_SDFFE_PP0P_",
  # the count registers' old next-state logic and read path, which the ECO's logic replaces
  "_054862_",
  "_054867_",
  "_054871_",
  "_054876_",
  "_054878_",
  "_054879_",
  "_054880_",
  "_054881_",
  "_054882_",
  "_054884_",
  "_054885_",
  "_054886_",
  "_055995_",
  "_055996_",
  "_055997_",
  "_056546_",
  "_057576_",
  "_058124_",
  "_059879_",
  "_059880_",
  "_059881_",
  "_060304_",
  "_060897_",
  "_060898_",
  "_060899_",
  "_063222_",
  "_063224_",
  "_063225_",
  "_063226_",
  "_063227_",
  "_063228_",
  "_063231_",
  "_063233_",
  "_063804_",
  "_063805_",
  "_063861_",
  "_063869_",
  "_065414_",
  "_065572_",
  "_065573_",
  "_065574_",
  "_065575_",
  "_065576_",
  "_065577_",
  "_065579_",
  "_065582_",
  "_065583_",
  "_065584_",
  "_065586_",
  "_065587_",
  "_065588_",
  "_065589_",
  "_065590_",
  "_065591_",
  "_065593_",
  "_065596_",
  "_065597_",
  "_065599_",
  "_065600_",
  "_065602_",
  "_065604_",
  "_065605_",
  "_065606_",
  "_065607_",
  "_065608_",
  "_065610_",
  "_065634_",
  "_065635_",
  "_065637_",
  "_065638_",
  "_065639_",
  "_065640_",
  "_065641_",
  "_065642_",
  "_065644_",
  "_065645_",
  "_065646_",
  "_065647_",
  "_065648_",
  "_065649_",
  "_065650_",
  "_065651_",
  "_065660_",
  "_065662_",
  "_065663_",
  "_065664_",
  "_065665_",
  "_065666_",
  "_065668_",
  "_065669_",
  "_065670_",
  "_066101_",
  "_066102_",
  "_066103_",
  "_066104_",
  "_066105_",
  "_066106_",
  "_066107_",
  "_066108_",
  "_066109_",
  "_066119_",
  "_066120_",
  "_066121_",
  "_066122_",
  "_066123_",
  "_066124_",
  "_066125_",
  "_066126_",
  "_066127_",
  "_066128_",
  "_066129_",
  "_066130_",
  "_066131_",
  "_066132_",
  "_066133_",
  "_066134_",
  "_066135_",
  "_066136_",
  "_066137_",
  "_066138_",
  "_066139_",
  "_066141_",
  "_066142_",
  "_066143_",
  "_066144_",
  "_066145_",
  "_066146_",
  "_066148_",
  "_066149_",
  "_066150_",
  "_066151_",
  "_066152_",
  "_066153_",
  "_066154_",
  "_066155_",
  "_066157_",
  "_066158_",
  "_066159_",
  "_066160_",
  "_066161_",
  "_066162_",
  "_066163_",
  "_066164_",
  "_066165_",
  "_066166_",
  "_066168_",
  "_066170_",
  "_066171_",
  "_066172_",
  "_066173_",
  "_066174_",
  "_066177_",
  "_066178_",
  "_066179_",
  "_066183_",
  "_066184_",
  "_066185_",
  "_066186_",
  "_066209_",
  "_066211_",
  "_066213_",
  "_066214_",
  "_066216_",
  "_066217_",
  "_066218_",
  "_066219_",
  "_066220_",
  "_066222_",
  "_066223_",
  "_066224_",
  "_066226_",
  "_066227_",
  "_066228_",
  "_066230_",
  "_066232_",
  "_066233_",
  "_066234_",
  "_066235_",
  "_066237_",
  "_066238_",
  "_066239_",
  "_066240_",
  "_066242_",
  "_066243_",
  "_066244_",
  "_066246_",
  "_066247_",
  "_066249_",
  "_066250_",
  "_067459_",
  "_067460_",
  "_067462_",
  "_067463_",
  "_067465_",
  "_067466_",
  "_067468_",
  "_067471_",
  "_067472_",
  "_067474_",
  "_067476_",
  "_067477_",
  "_067478_",
  "_067480_",
  "_067598_",
  "_067599_",
  "_067600_",
  "_067601_",
  "_067602_",
  "_067605_",
  "_067610_",
  "_067719_",
  "_067721_",
  "_067725_",
  "_067728_",
  "_067729_",
  "_067733_",
  "_067735_",
  "_067736_",
  "_067737_",
  "_067738_",
  "_067740_",
  "_067741_",
  "_067742_",
  "_067744_",
  "_067745_",
  "_067746_",
  "_067747_",
  "_067748_",
  "_067750_",
  "_067751_",
  "_067752_",
  "_067754_",
  "_067755_",
  "_067756_",
  "_067758_",
  "_067759_",
  "_067760_",
  "_067762_",
  "_067763_",
  "_067764_",
  "_067766_",
  "_067767_",
  "_067768_",
  "_067770_",
  "_067771_",
  "_067772_",
  "_068176_",
  "_068177_",
  "_068178_",
  "_068179_",
  "_068180_",
  "_068183_",
  "_068185_",
  "_068188_",
  "_068189_",
  "_068192_",
  "_068193_",
  "_068195_",
  "_068197_",
  "_068199_",
  "_068200_",
  "_068201_",
  "_068202_",
  "_068203_",
  "_068205_",
  "_068206_",
  "_068207_",
  "_068208_",
  "_068209_",
  "_068210_",
  "_068211_",
  "_068212_",
  "_068213_",
  "_068214_",
  "_068215_",
  "_068216_",
  "_068217_",
  "_068218_",
  "_068229_",
  "_068230_",
  "_068231_",
  "_068232_",
  "_068233_",
  "_068234_",
  "_068235_",
  "_068236_",
  "_068237_",
  "_068238_",
  "_068239_",
  "_068240_",
  "_068692_",
  "_068716_",
  "_068717_",
  "_068721_",
  "_068722_",
  "_068723_",
  "_068724_",
  "_068726_",
  "_068727_",
  "_068728_",
  "_068729_",
  "_069137_",
  "_069138_",
  "_069139_",
  "_069140_",
  "_069142_",
  "_069143_",
  "_069144_",
  "_069145_",
  "_069154_",
  "_069708_",
  "_069948_",
  "_069949_",
  "_069950_",
  "_069953_",
  "_069960_",
  "_069961_",
  "_069962_",
  "_069963_",
  "_069964_",
  "_069965_",
  "_069966_",
  "_069967_",
  "_069968_",
  "_069969_",
  "_069970_",
  "_069971_",
  "_069972_",
  "_069973_",
  "_069974_",
  "_069975_",
  "_069976_",
  "_069977_",
  "_069978_",
  "_069979_",
  "_069980_",
  "_069981_",
  "_069982_",
  "_069983_",
  "_069984_",
  "_069985_",
  "_069986_",
  "_069987_",
  "_069988_",
  "_069989_",
  "_069990_",
  "_069991_",
  "_069992_",
  "_069993_",
  "_069994_",
  "_069995_",
  "_069996_",
  "_069997_",
  "_070001_",
  "_070002_",
  "_070003_",
  "_070004_",
  "_070005_",
  "_070514_",
  "_070515_",
  "_070516_",
  "_070517_",
  "_070518_",
  "_070519_",
  "_070520_",
  "_070521_",
  "_070522_",
  "_070523_",
  "_070524_",
  "_070525_",
  "_070526_",
  "_070527_",
  "_070528_",
  "_070529_",
  "_070530_",
  "_070531_",
  "_070532_",
  "_070533_",
  "_070534_",
  "_070535_",
  "_070536_",
  "_070537_",
  "_070538_",
  "_070539_",
  "_070540_",
  "_070541_",
  "_070542_",
  "_070543_",
  "_070544_",
  "_070545_",
  "_070546_",
  "_070547_",
  "_070548_",
  "_070549_",
  "_070550_",
  "_070551_",
  "_070552_",
  "_070553_",
  "_070554_",
  "_070555_",
  "_070556_",
  "_070557_",
  "_070558_",
  "_070559_",
  "_070560_",
  "_070561_",
  "_070562_",
  "_070563_",
  "_070565_",
  "_070566_",
  "_070567_",
  "_070568_",
  "_070569_",
  "_070570_",
  "_070571_",
  "_070572_",
  "_070845_",
  "_070943_",
  "_070944_",
  "_070945_",
  "_070946_",
  "_070947_",
  "_070948_",
  "_070949_",
  "_070950_",
  "_070951_",
  "_070952_",
  "_070953_",
  "_070954_",
  "_070955_",
  "_070956_",
  "_070957_",
  "_070958_",
  "_071565_",
  "_071566_",
  "_071567_",
  "_071568_",
  "_071569_",
  "_071570_",
  "_071572_",
  "_071573_",
  "_071574_",
  "_071575_",
  "_071576_",
  "_071577_",
  "_071579_",
  "_071580_",
  "_071581_",
  "_071583_",
  "_071584_",
  "_071586_",
  "_071587_",
  "_071589_",
  "_071590_",
  "_071593_",
  "_071596_",
  "_071722_",
  "_071723_",
  "_071724_",
  "_071725_",
  "_071726_",
  "_072095_",
  "_072097_",
  "_072099_",
  "_072101_",
  "_072102_",
  "_072103_",
  "_072104_",
  "_072105_",
  "_072107_",
  "_072108_",
  "_072109_",
  "_072110_",
  "_072111_",
  "_072113_",
  "_072114_",
  "_072415_",
  "_072416_",
  "_072417_",
  "_072418_",
  "_072419_",
  "_072421_",
  "_072422_",
  "_072423_",
  "_072424_",
  "_072549_",
  "_072550_",
  "_072551_",
  "_072552_",
  "_072553_",
  "_072554_",
  "_072555_",
  "_072557_",
  "_072670_",
  "_072671_",
  "_073418_",
  "_073419_",
  "_073420_",
  "_073421_",
  "_073422_",
  "_073423_",
  "_073424_",
  "_073425_",
  "_073426_",
  "_073427_",
  "_073428_",
  "_073429_",
  "_073430_",
  "_073431_",
  "_073432_",
  "_073435_",
  "_073436_",
  "_073438_",
  "_073440_",
  "_073441_",
  "_073443_",
  "_073444_",
  "_073445_",
  "_073446_",
  "_073447_",
  "_073448_",
  "_073450_",
  "_073451_",
  "_073452_",
  "_073453_",
  "_073454_",
  "_073456_",
  "_073458_",
  "_073459_",
  "_073460_",
  "_073463_",
  "_073464_",
  "_073465_",
  "_073466_",
  "_073467_",
  "_073469_",
  "_073470_",
  "_073471_",
  "_073472_",
  "_073474_",
  "_073475_",
  "_073476_",
  "_073478_",
  "_073479_",
  "_073481_",
  "_073482_",
  "_073674_",
  "_073998_",
  "_073999_",
  "_074071_",
  "_074074_",
  "_074075_",
  "_074076_",
  "_074077_",
  "_074078_",
  "_074079_",
  "_074080_",
  "_074081_",
  "_074082_",
  "_074083_",
  "_074084_",
  "_074085_",
  "_074086_",
  "_074087_",
  "_074088_",
  "_074089_",
  "_074140_",
  "_074142_",
  "_074143_",
  "_074144_",
  "_074145_",
  "_074520_",
  "_074521_",
  "_074551_",
  "_074552_",
  "_074553_",
  "_074697_",
  "_074698_",
  "_074699_",
  "_074762_",
  "_074763_",
  "_074764_",
  "_074765_",
  "_074766_",
  "_074767_",
  "_074768_",
  "_074769_",
  "_074770_",
  "_074771_",
  "_074772_",
  "_074773_",
  "_074774_",
  "_074775_",
  "_074776_",
  "_074777_",
  "_074778_",
  "_074779_",
  "_074780_",
  "_074781_",
  "_074782_",
  "_074783_",
  "_074784_",
  "_074785_",
  "_074786_",
  "_074787_",
  "_074788_",
  "_074789_",
  "_074790_",
  "_074791_",
  "_074792_",
  "_074793_",
  "_074794_",
  "_074795_",
  "_074796_",
  "_074797_",
  "_074798_",
  "_074799_",
  "_074801_",
  "_074802_",
  "_074804_",
  "_074805_",
  "_074806_",
  "_074807_",
  "_074808_",
  "_074809_",
  "_075196_",
  "_075197_",
  "_075198_",
  "_075199_",
  "_075201_",
  "_075202_",
  "_075204_",
  "_075205_",
  "_075206_",
  "_075207_",
  "_075208_",
  "_075209_",
  "_075210_",
  "_075211_",
  "_075213_",
  "_075214_",
  "_075215_",
  "_075279_",
  "_075281_",
  "_075282_",
  "_075317_",
  "_075507_",
  "_075508_",
  "_075525_",
  "_075526_",
  "_075627_",
  "_075628_",
  "_075629_",
  "_075630_",
  "_075631_",
  "_075632_",
  "_075633_",
  "_075634_",
  "_075635_",
  "_075636_",
  "_075637_",
  "_075638_",
  "_075639_",
  "_075640_",
  "_075641_",
  "_075642_",
  "_075643_",
  "_075644_",
  "_075645_",
  "_075646_",
  "_075647_",
  "_075648_",
  "_075649_",
  "_075650_",
  "_075651_",
  "_075652_",
  "_075653_",
  "_075654_",
  "_075655_",
  "_075656_",
  "_075657_",
  "_075674_",
  "_075677_",
  "_075678_",
  "_075680_",
  "_075681_",
  "_076954_",
  "_076955_",
  "_077267_",
  "_077268_",
  "_077269_",
  "_077270_",
  "_077985_",
  "_077987_",
  "_077988_",
  "_077989_",
  "_077990_",
  "_077991_",
  "_078141_",
  "_078142_",
  "_078143_",
  "_078144_",
  "_078145_",
  "_078146_",
  "_078158_",
  "_078159_",
  "_078197_",
  "_078214_",
  "_078215_",
  "_078216_",
  "_078217_",
  "_078218_",
  "_078219_",
  "_078220_",
  "_078221_",
  "_078223_",
  "_078224_",
  "_078225_",
  "_078249_",
  "_078250_",
  "_078282_",
  "_078283_",
  "_078284_",
  "_078402_",
  "_078450_",
  "_078452_",
  "_078453_",
  "_078455_",
  "_078457_",
  "_078459_",
  "_078462_",
  "_078463_",
  "_078468_",
  "_078469_",
  "_078470_",
  "_078474_",
  "_078476_",
  "_078477_",
  "_078478_",
  "_078479_",
  "_078480_",
  "_078481_",
  "_078482_",
  "_078483_",
  "_078484_",
  "_078485_",
  "_078486_",
  "_078487_",
  "_078488_",
  "_078490_",
  "_078525_",
  "_078526_",
  "_078527_",
  "_078528_",
  "_078529_",
  "_078530_",
  "_078531_",
  "_078533_",
  "_078534_",
  "_078536_",
  "_078538_",
  "_078711_",
  "_078712_",
  "_078713_",
  "_078714_",
  "_078715_",
  "_078716_",
  "_078717_",
  "_078718_",
  "_078719_",
  "_078720_",
  "_078723_",
  "_078724_",
  "_078725_",
  "_078726_",
  "_078727_",
  "_078728_",
  "_078729_",
  "_078730_",
  "_078731_",
  "_078732_",
  "_078733_",
  "_078734_",
  "_078735_",
  "_078736_",
  "_078737_",
  "_078738_",
  "_078741_",
  "_078756_",
  "_078757_",
  "_078758_",
  "_078794_",
  "_078795_",
  "_078796_",
  "_078797_",
  "_078798_",
  "_078799_",
  "_078800_",
  "_078801_",
  "_078802_",
  "_078803_",
  "_078804_",
  "_078805_",
  "_078806_",
  "_078807_",
  "_078842_",
  "_078843_",
  "_078844_",
  "_078845_",
  "_078846_",
  "_078847_",
  "_078848_",
  "_078849_",
  "_078850_",
  "_078851_",
  "_078852_",
  "_078853_",
  "_078854_",
  "_078855_",
  "_078856_",
  "_079078_",
  "_079079_",
  "_079080_",
  "_079081_",
  "_079082_",
  "_079083_",
  "_079084_",
  "_079085_",
  "_079086_",
  "_079087_",
  "_079088_",
  "_079089_",
  "_079090_",
  "_079122_",
  "_079123_",
  "_079124_",
  "_079125_",
  "_079126_",
  "_079127_",
  "_079128_",
  "_079129_",
  "_079134_",
  "_079135_",
  "_079136_",
  "_079204_",
  "_080600_",
  "_080601_",
  "_080602_",
  "_080603_",
  "_080604_",
  "_080605_",
  "_080606_",
  "_080607_",
  "_080608_",
  "_080609_",
  "_080610_",
  "_080611_",
  "_080612_",
  "_080613_",
  "_080614_",
  "_080615_",
  "_080616_",
  "_080617_",
  "_080618_",
  "_080619_",
  "_080620_",
  "_080621_",
  "_080622_",
  "_080623_",
  "_080624_",
  "_080625_",
  "_080626_",
  "_080627_",
  "_080628_",
  "_080631_",
  "_080632_",
  "_080635_",
  "_080653_",
  "_080654_",
  "_080656_",
  "_080657_",
  "_080658_",
  "_080659_",
  "_080660_",
  "_080661_",
  "_080663_",
  "_080664_",
  "_080665_",
  "_080666_",
  "_080668_",
  "_080669_",
  "_080670_",
  "_080952_",
  "_080953_",
  "_080954_",
  "_080955_",
  "_080956_",
  "_080982_",
  "_080983_",
  "_080984_",
  "_080985_",
  "_080986_",
  "_081071_",
  "_081072_",
  "_081073_",
  "_081074_",
  "_081221_",
  "_081222_",
  "_081223_",
  "_081224_",
  "_081828_",
  "_081831_",
  "_081832_",
  "_081833_",
  "_081834_",
  "_081835_",
  "_081836_",
  "_081837_",
  "_081838_",
  "_081839_",
  "_081840_",
  "_082157_",
  "_082174_",
  "_082177_",
  "_082178_",
  "_082180_",
  "_082258_",
  "_082259_",
  "_082262_",
  "_082263_",
  "_082264_",
  "_082265_",
  "_082266_",
  "_082268_",
  "_082269_",
  "_082270_",
  "_082271_",
  "_082272_",
  "_082274_",
  "_082275_",
  "_082276_",
  "_082277_",
  "_082278_",
  "_082280_",
  "_082281_",
  "_082282_",
  "_082283_",
  "_082285_",
  "_082286_",
  "_082287_",
  "_082288_",
  "_082289_",
  "_082290_",
  "_082292_",
  "_082293_",
  "_082294_",
  "_082295_",
  "_082296_",
  "_082297_",
  "_082298_",
  "_082299_",
  "_082300_",
  "_082302_",
  "_082303_",
  "_082304_",
  "_082305_",
  "_082306_",
  "_082308_",
  "_082309_",
  "_082310_",
  "_082311_",
  "_082313_",
  "_082314_",
  "_082315_",
  "_082434_",
  "_082435_",
  "_082436_",
  "_082437_",
  "_082438_",
  "_082439_",
  "_082440_",
  "_082442_",
  "_082443_",
  "_082444_",
  "_082446_",
  "_082447_",
  "_082448_",
  "_082449_",
  "_082450_",
  "_082451_",
  "_082452_",
  "_082453_",
  "_082455_",
  "_082456_",
  "_082457_",
  "_082458_",
  "_082459_",
  "_082461_",
  "_082462_",
  "_082463_",
  "_082464_",
  "_082465_",
  "_082467_",
  "_082468_",
  "_082469_",
  "_082470_",
  "_082471_",
  "_082473_",
  "_082474_",
  "_082475_",
  "_082476_",
  "_082477_",
  "_082479_",
  "_082480_",
  "_082481_",
  "_082482_",
  "_082483_",
  "_082485_",
  "_082486_",
  "_082487_",
  "_082488_",
  "_082489_",
  "_082491_",
  "_082492_",
  "_082493_",
  "_082525_",
  "_082541_",
  "_082542_",
  "_082567_",
  "_082568_",
  "_082743_",
  "_082744_",
  "_082822_",
  "_083404_",
  "_083405_",
  "_083406_",
  "_083407_",
  "_083408_",
  "_083410_",
  "_083411_",
  "_083412_",
  "_083413_",
  "_083414_",
  "_083415_",
  "_083528_",
  "_083529_",
  "_084016_",
  "_084017_",
  "_084018_",
  "_084023_",
  "_084024_",
  "_084025_",
  "_084026_",
  "_084027_",
  "_084509_",
  "_084510_",
  "_084511_",
  "_084711_",
  "_084730_",
  "_084731_",
  "_084732_",
  "_084733_",
  "_084734_",
  "_084735_",
  "_084736_",
  "_084737_",
  "_084739_",
  "_084740_",
  "_084741_",
  "_084742_",
  "_084743_",
  "_084744_",
  "_084746_",
  "_084747_",
  "_084748_",
  "_084749_",
  "_084750_",
  "_085055_",
  "_085056_",
  "_085057_",
  "_085058_",
  "_085059_",
  "_085060_",
  "_085061_",
  "_085062_",
  "_085063_",
  "_085065_",
  "_085066_",
  "_085067_",
  "_085068_",
  "_085069_",
  "_085070_",
  "_085071_",
  "_085072_",
  "_085074_",
  "_085075_",
  "_085076_",
  "_085078_",
  "_085079_",
  "_085080_",
  "_085081_",
  "_085083_",
  "_085084_",
  "_085085_",
  "_085086_",
  "_085087_",
  "_085089_",
  "_085091_",
  "_085092_",
  "_085093_",
  "_085097_",
  "_085106_",
  "_085107_",
  "_085108_",
  "_085109_",
  "_085110_",
  "_085111_",
  "_085112_",
  "_085113_",
  "_085114_",
  "_085115_",
  "_085116_",
  "_085117_",
  "_085118_",
  "_085119_",
  "_085120_",
  "_085121_",
  "_085122_",
  "_085123_",
  "_085124_",
  "_085125_",
  "_085126_",
  "_085127_",
  "_085276_",
  "_085277_",
  "_085323_",
  "_085324_",
  "_085325_",
  "_085395_",
  "_085396_",
  "_085399_",
  "_085400_",
  "_085401_",
  "_085402_",
  "_085485_",
  "_085486_",
  "_085633_",
  "_085634_",
  "_085635_",
  "_085636_",
  "_085637_",
  "_085638_",
  "_085639_",
  "_085640_",
  "_085641_",
  "_085642_",
  "_086734_",
  "_086794_",
  "_086797_",
  "_086798_",
  "_086856_",
  "_086857_",
  "_086858_",
  "_086859_",
  "_086860_",
  "_086862_",
  "_086863_",
  "_086864_",
  "_086865_",
  "_086866_",
  "_086867_",
  "_086869_",
  "_086870_",
  "_086871_",
  "_086872_",
  "_086873_",
  "_086874_",
  "_086875_",
  "_086876_",
  "_086877_",
  "_086879_",
  "_087106_",
  "_087108_",
  "_087109_",
  "_087110_",
  "_087112_",
  "_087113_",
  "_087114_",
  "_087115_",
  "_087216_",
  "_087217_",
  "_087218_",
  "_087220_",
  "_087221_",
  "_087222_",
  "_087224_",
  "_087225_",
  "_087226_",
  "_087228_",
  "_087229_",
  "_087230_",
  "_087233_",
  "_087234_",
  "_087235_",
  "_087236_",
  "_087237_",
  "_087238_",
  "_087239_",
  "_087240_",
  "_087242_",
  "_087243_",
  "_087244_",
  "_087248_",
  "_087278_",
  "_087279_",
  "_087468_",
  "_087654_",
  "_087738_",
  "_087739_",
  "_087772_",
  "_087773_",
  "_088057_",
  "_088617_",
  "_088678_",
  "_088679_",
  "_088681_",
  "_088682_",
  "_088683_",
  "_088684_",
  "_088685_",
  "_088687_",
  "_088749_",
  "_088750_",
  "_088751_",
  "_088752_",
  "_088753_",
  "_088754_",
  "_088755_",
  "_088756_",
  "_088757_",
  "_088758_",
  "_088759_",
  "_088845_",
  "_088846_",
  "_088847_",
  "_088848_",
  "_089150_",
  "_089151_",
  "_089231_",
  "_089834_",
  "_089925_",
  "_089926_",
  "_089980_",
  "_089981_",
  "_089982_",
  "_089983_",
  "_089984_",
  "_089985_",
  "_089987_",
  "_089988_",
  "_089990_",
  "_089991_",
  "_089992_",
  "_089994_",
  "_089995_",
  "_089996_",
  "_089997_",
  "_089999_",
  "_090000_",
  "_090001_",
  "_090003_",
  "_090004_",
  "_090005_",
  "_090007_",
  "_090008_",
  "_090009_",
  "_090011_",
  "_090012_",
  "_090013_",
  "_090016_",
  "_090017_",
  "_090018_",
  "_090019_",
  "_090020_",
  "_090021_",
  "_090022_",
  "_090023_",
  "_090024_",
  "_090025_",
  "_090026_",
  "_090027_",
  "_090028_",
  "_090029_",
  "_090030_",
  "_090031_",
  "_090032_",
  "_090033_",
  "_090034_",
  "_090035_",
  "_090315_",
  "_090316_",
  "_090427_",
  "_090506_",
  "_090642_",
  "_090643_",
  "_090644_",
  "_090645_",
  "_090646_",
  "_090647_",
  "_090648_",
  "_090649_",
  "_090650_",
  "_090652_",
  "_090741_",
  "_091156_",
  "_091157_",
  "_091158_",
  "_091159_",
  "_091160_",
  "_091161_",
  "_091180_",
  "_091188_",
  "_091189_",
  "_091190_",
  "_091191_",
  "_091192_",
  "_091193_",
  "_091194_",
  "_091195_",
  "_091196_",
  "_091197_",
  "_091198_",
  "_091199_",
  "_091200_",
  "_091201_",
  "_091202_",
  "_091203_",
  "_091204_",
  "_091205_",
  "_091206_",
  "_091207_",
  "_091208_",
  "_091209_",
  "_091210_",
  "_091211_",
  "_091232_",
  "_091244_",
  "_091247_",
  "_091248_",
  "_091257_",
  "_091258_",
  "_091259_",
  "_091507_",
  "_091516_",
  "_091541_",
  "_091542_",
  "_091543_",
  "_091544_",
  "_091545_",
  "_091546_",
  "_091547_",
  "_091548_",
  "_091549_",
  "_091550_",
  "_091551_",
  "_091552_",
  "_091553_",
  "_091554_",
  "_091555_",
  "_091556_",
  "_091557_",
  "_091558_",
  "_091559_",
  "_091560_",
  "_091561_",
  "_091562_",
  "_091563_",
  "_091564_",
  "_091565_",
  "_091566_",
  "_091567_",
  "_091568_",
  "_091569_",
  "_091570_",
  "_091571_",
  "_091572_",
  "_091573_",
  "_091574_",
  "_091575_",
  "_091576_",
  "_091697_",
  "_091732_",
  "_091733_",
  "_091735_",
  "_091736_",
  "_091737_",
  "_091738_",
  "_091762_",
  "_091763_",
  "_091764_",
  "_091765_",
  "_091766_",
  "_091767_",
  "_091769_",
  "_091771_",
  "_091773_",
  "_091897_",
  "_091898_",
  "_091899_",
  "_091900_",
  "_091901_",
  "_091902_",
  "_092098_",
  "_092183_",
  "_092184_",
  "_092185_",
  "_092406_",
  "_092411_",
  "_092775_",
  "rebuffer1489",
  "rebuffer1724",
  "rebuffer1742",
  "rebuffer1750",
  "rebuffer1754",
  "rebuffer1935",
  "rebuffer1936",
  "rebuffer1947",
  "rebuffer1948",
  "rebuffer1949",
  "rebuffer1950",
  "rebuffer3048",
  "rebuffer3058",
  "rebuffer3059",
  "rebuffer3587",
  "rebuffer4295",
  "rebuffer4296",
  "rebuffer4329",
  "rebuffer5107",
  "rebuffer5108",
  "rebuffer5126",
  "rebuffer5127",
  "rebuffer5214",
  "rebuffer5232",
  "rebuffer5282",
  "rebuffer5304",
  "rebuffer5341",
  "rebuffer5346",
  "rebuffer5347",
  "rebuffer5354",
  "rebuffer5362",
  "rebuffer5363",
  "rebuffer5387",
  "rebuffer5388",
  "rebuffer5391",
  "rebuffer5406",
  "rebuffer5412",
  "rebuffer5429",
  "rebuffer5441",
  "rebuffer5465",
  "rebuffer5473",
  "remap5718",
  "remap5719",
  "remap5725",
  "remap5726",
  "remap5740",
  "remap5745",
  "remap5746",
  "remap5794",
  "remap5815",
  "remap5853",
  "remap5854",
  "remap5861",
  "remap5869",
  "remap5870",
  "remap5871",
  "remap5872",
  "remap5899",
  "remap5903",
  "remap5904",
  "remap5942",
  "remap5943",
  "remap5944",
  "remap5945",
  "remap5946",
  "remap5956",
  "remap5957",
  "remap5990",
  "remap5991",
  "remap6011",
  "remap6012",
  "remap6018",
  "remap6019",
  "remap6020",
  "remap6021",
  "remap6022",
  "remap6023",
  "remap6024",
  "remap6029",
  "remap6030",
  "remap6032",
  "remap6033",
  "remap6039",
  "remap6049",
  "remap6050",
  "remap6063",
  "remap6064",
  "remap6097",
  "remap6098",
  "remap6099",
  "remap6100",
  "remap6101",
  "remap6102",
  "remap6115",
  "remap6116",
  "remap6148",
  "remap6149",
  "remap6160",
  "remap6161",
  "remap6163",
  "remap6164",
  "remap6168",
  "remap6169",
  "remap6170",
  "remap6171",
  "remap6172",
  "remap6173",
  "remap6179",
  "remap6180",
  "remap6181",
  "remap6185",
  "remap6186",
  "remap6189",
  "remap6190",
  "remap6216",
  "remap6217",
  "remap6220",
  "remap6221",
  "remap6253",
  "remap6254",
  "remap6255",
  "remap6256",
  "remap6262",
  "remap6263",
  "remap6275",
  "remap6276",
  "remap6277",
  "remap6278",
  "remap6279",
  "remap6284",
  "remap6285",
  "remap6323",
  "remap6324",
  "remap6325",
  "remap6326",
  "remap6327",
  "remap6328",
  "remap6329",
  "remap6330",
  "remap6331",
  "remap6346",
  "remap6347",
  "remap6348",
  "remap6349",
  "remap6350",
  "remap6355",
  "remap6356",
  "remap6368",
  "remap6369",
  "remap6381",
  "remap6382",
  "remap6390",
  "remap6391",
  "remap6433",
  "remap6434",
  "remap6439",
  "remap6440",
  "remap6442",
  "remap6443",
  "remap6454",
  "remap6455",
  "remap6480",
  "remap6481",
  "remap6509",
  "remap6510",
  "remap6511",
  "remap6512",
  "remap6518",
  "remap6526",
  "remap6527",
  "remap6528",
  "remap6529",
  "remap6530",
  "remap6531",
  "remap6542",
  "remap6543",
  "remap6548",
  "remap6549",
  "remap6564",
  "remap6587",
  "remap6588",
  "remap6589",
  "remap6591",
  "remap6592",
  "remap6595",
  "remap6596",
  "remap6597",
  "remap6598",
  "remap6600",
  "remap6601",
  "remap6613",
  "remap6614",
  "remap6621",
  "remap6622",
  "remap6668",
  "remap6669",
  "remap6670",
  "remap6671",
  "remap6674",
  "remap6675",
  "remap6679",
  "remap6680",
  "remap6681",
  "remap6682",
  "remap6706",
  "remap6707",
  "remap6710",
  "remap6711",
  "remap6796",
  "remap6800",
  "remap6801",
  "remap6803",
  "remap6804",
  "remap6812",
  "remap6813",
  "remap6832",
  "remap6833",
  "remap6894",
  "remap6895",
  "remap6896",
  "remap6897",
  "remap6898",
  "remap6899",
  "remap6901",
  "remap6902",
  "remap6903",
  "remap6904",
  "remap6905",
  "remap6908",
  "remap6909",
  "remap6910",
  "remap6935",
  "remap6936",
  "remap6941",
  "remap6942",
  "remap6961",
  "remap6962",
  "remap6963",
  "remap6967",
  "remap6968",
  "remap6969",
  "remap6970",
  "remap6971",
  "remap6972",
  "remap6973",
  "remap6974",
  "remap6975",
  "remap6977",
  "remap6978",
  "remap6979",
  "remap6980",
  "remap6986",
  "remap6987",
  "remap7002",
  "remap7003",
  "remap7031",
  "remap7032",
  "remap7033",
  "remap7034",
  "remap7035",
  "remap7036",
  "remap7037",
  "remap7038",
  "remap7043",
  "remap7044",
  "remap7045",
  "remap7046",
  "remap7047",
  "remap7048",
  "remap7049",
  "remap7050",
  "remap7051",
  "remap7054",
  "remap7055",
  "remap7067",
  "remap7068",
  "remap7075",
  "remap7076",
  "remap7098",
  "remap7099",
  "remap7100",
  "remap7101",
  "remap7106",
  "remap7107",
  "remap7124",
  "remap7127",
  "remap7128",
  "remap7129",
  "remap7137",
  "remap7138",
  "remap7139",
  "remap7140",
  "remap7142",
  "remap7143",
  "remap7145",
  "remap7146",
  "remap7157",
  "remap7158",
  "remap7159",
  "remap7160",
  "remap7161",
  "remap7162",
  "remap7180",
  "remap7181",
  "remap7182",
  "remap7184",
  "remap7186",
  "remap7187",
  "remap7188",
  "remap7189",
  "remap7190",
  "remap7232",
  "remap7233",
  "remap7234",
  "remap7273",
  "remap7274",
  "remap7275",
  "remap7276",
]
