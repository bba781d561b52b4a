# p0f_top-window.frozen.toml: written by flow/window_place.tcl, do not edit

[frozen]
start  = "build/top/6_1_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the MASS_WINDOW registers to the clk tree and its chains and removes the gates that the patch leaves without loads"
except = [
  "u_regfile.mass_window[0]$_SDFFE_PN1P_",
  "u_regfile.mass_window[10]$_SDFFE_PN1P_",
  "u_regfile.mass_window[11]$_SDFFE_PN1P_",
  "u_regfile.mass_window[12]$_SDFFE_PN1P_",
  "u_regfile.mass_window[13]$_SDFFE_PN1P_",
  "u_regfile.mass_window[14]$_SDFFE_PN1P_",
  "u_regfile.mass_window[15]$_SDFFE_PN1P_",
  "u_regfile.mass_window[1]$_SDFFE_PN1P_",
  "u_regfile.mass_window[2]$_SDFFE_PN1P_",
  "u_regfile.mass_window[3]$_SDFFE_PN1P_",
  "u_regfile.mass_window[4]$_SDFFE_PN1P_",
  "u_regfile.mass_window[5]$_SDFFE_PN1P_",
  "u_regfile.mass_window[6]$_SDFFE_PN1P_",
  "u_regfile.mass_window[7]$_SDFFE_PN1P_",
  "u_regfile.mass_window[8]$_SDFFE_PN1P_",
  "u_regfile.mass_window[9]$_SDFFE_PN1P_",
  "_38391_",
  "_38398_",
  "_38404_",
  "_38407_",
  "_38408_",
  "_38415_",
  "_38416_",
  "_38417_",
  "_38419_",
  "_38424_",
  "_38425_",
  "_38431_",
  "_38432_",
  "_38434_",
  "_38439_",
  "_38440_",
  "_38442_",
  "_38447_",
  "_38448_",
  "_38450_",
  "_38455_",
  "_38456_",
  "_38457_",
  "_38463_",
  "_38464_",
  "_38465_",
  "_38467_",
  "_38468_",
  "_38469_",
  "_38470_",
  "_38471_",
  "_38472_",
  "_38473_",
  "_38474_",
  "_38475_",
  "_38476_",
  "_38479_",
  "_38480_",
  "_38481_",
  "_38482_",
  "_38483_",
  "_38484_",
  "_38485_",
  "_38486_",
  "_38487_",
  "_38488_",
  "_38489_",
  "_38490_",
  "_38492_",
  "_38493_",
  "_38494_",
  "_38495_",
  "_38496_",
  "_38497_",
  "_38498_",
  "_38499_",
  "_38500_",
  "_38501_",
  "_38502_",
  "_38503_",
  "_38504_",
  "_38505_",
  "_38506_",
  "_38507_",
  "_38508_",
  "_38509_",
  "_38510_",
  "_38511_",
  "_38512_",
  "_38513_",
  "_38514_",
  "_38515_",
  "_38516_",
  "_38517_",
  "_38518_",
  "_38519_",
  "_38520_",
  "_38521_",
  "_38522_",
  "_38523_",
  "_38524_",
  "_38525_",
  "_38526_",
  "_38527_",
  "_38528_",
  "_38529_",
  "_38530_",
  "_38531_",
  "_38532_",
  "_38533_",
  "_38536_",
  "_38537_",
  "_38538_",
  "_38539_",
  "_38540_",
  "_38541_",
  "_38542_",
  "_38543_",
  "_38544_",
  "_38545_",
  "_38547_",
  "_38548_",
  "_38549_",
  "_38550_",
  "_38551_",
  "_38552_",
  "_38553_",
  "_38554_",
  "_38556_",
  "_38557_",
  "_38558_",
  "_38559_",
  "_38560_",
  "_38561_",
  "_38562_",
  "_38563_",
  "_38564_",
  "_38565_",
  "_38566_",
  "_38567_",
  "_38569_",
  "_38570_",
  "_38571_",
  "_38572_",
  "_38573_",
  "_38574_",
  "_38575_",
  "_38576_",
  "_38577_",
  "_38578_",
  "_38579_",
  "_38580_",
  "_38581_",
  "_38582_",
  "_38583_",
  "_38584_",
  "_38585_",
  "_38586_",
  "_38589_",
  "_38591_",
  "_38593_",
  "_38596_",
  "_38601_",
  "_38602_",
  "_38606_",
  "_38608_",
  "_38609_",
  "_38610_",
  "_38612_",
  "_38614_",
  "_38616_",
  "_38618_",
  "_38619_",
  "_38621_",
  "_38623_",
  "_38624_",
  "_38625_",
  "_38626_",
  "_38627_",
  "_38629_",
  "_38631_",
  "_38634_",
  "_38635_",
  "_38636_",
  "_38637_",
  "_38639_",
  "_38641_",
  "_38644_",
  "_38645_",
  "_38648_",
  "_38649_",
  "_38650_",
  "_38651_",
  "_38652_",
  "_38653_",
  "_38654_",
  "_38656_",
  "_38658_",
  "_38661_",
  "_38662_",
  "_38663_",
  "_38664_",
  "_38665_",
  "_38666_",
  "_38667_",
  "_38668_",
  "_38669_",
  "_38671_",
  "_38673_",
  "_38674_",
  "_38675_",
  "_38676_",
  "_38677_",
  "_38678_",
  "_38679_",
  "_38680_",
  "_38681_",
  "_38682_",
  "_38683_",
  "_38684_",
  "_38685_",
  "_38686_",
  "_38687_",
  "_38690_",
  "_38691_",
  "_38692_",
  "_38694_",
  "_38695_",
  "_38696_",
  "_38697_",
  "_38698_",
  "_38699_",
  "_38701_",
  "_38702_",
  "_38703_",
  "_38704_",
  "_38705_",
  "_38707_",
  "_38708_",
  "_38709_",
  "_38710_",
  "_38711_",
  "_38713_",
  "_38714_",
  "_38715_",
  "_38716_",
  "_38717_",
  "_38718_",
  "_38719_",
  "_38720_",
  "_38721_",
  "_38722_",
  "_38723_",
  "_38724_",
  "_38725_",
  "_38726_",
  "_38727_",
  "_38728_",
  "_38729_",
  "_38730_",
  "_38731_",
  "_38732_",
  "_38733_",
  "_38734_",
  "_38735_",
  "_38736_",
  "_38737_",
  "_38738_",
  "_38739_",
  "_38740_",
  "_38741_",
  "_38742_",
  "_38743_",
  "_38744_",
  "_38745_",
  "_38746_",
  "_38747_",
  "_38748_",
  "_38749_",
  "_38750_",
  "_38751_",
  "_38752_",
  "_38753_",
  "_38754_",
  "_38755_",
  "_38756_",
  "_38757_",
  "_38758_",
  "_38759_",
  "_38760_",
  "_38761_",
  "_38762_",
  "_38765_",
  "_38766_",
  "_38768_",
  "_38770_",
  "_38771_",
  "_38772_",
  "_38773_",
  "_38776_",
  "_38777_",
  "_38779_",
  "_38780_",
  "_38783_",
  "_38786_",
  "_38789_",
  "_38790_",
  "_38791_",
  "_38792_",
  "_38793_",
  "_38794_",
  "_38795_",
  "_38796_",
  "_38797_",
  "_38798_",
  "_38799_",
  "_38800_",
  "_38801_",
  "_38802_",
  "_38803_",
  "_38804_",
  "_38805_",
  "_38806_",
  "_38807_",
  "_38808_",
  "_38809_",
  "_38810_",
  "_38811_",
  "_38812_",
  "_38813_",
  "_38814_",
  "_38815_",
  "_38816_",
  "_38817_",
  "_38818_",
  "_38819_",
  "_38820_",
  "_38821_",
  "_38822_",
  "_38823_",
  "_38824_",
  "_38825_",
  "_38826_",
  "_38827_",
  "_38828_",
  "_38829_",
  "_38830_",
  "_38831_",
  "_38832_",
  "_38833_",
  "_38834_",
  "_38835_",
  "_38836_",
  "_38837_",
  "_38838_",
  "_38839_",
  "_38840_",
  "_38841_",
  "_38842_",
  "_38843_",
  "_38844_",
  "_38845_",
  "_38846_",
  "_38847_",
  "_38848_",
  "_38849_",
  "_38850_",
  "_38851_",
  "_38852_",
  "_38853_",
  "_38854_",
  "_38855_",
  "_38856_",
  "_38857_",
  "_38858_",
  "_38859_",
  "_38860_",
  "_38861_",
  "_38862_",
  "_38863_",
  "_38864_",
  "_50406_",
  "_50407_",
  "_50408_",
  "_50416_",
  "_50419_",
  "_50423_",
  "_50424_",
  "_50430_",
  "_50431_",
  "_50433_",
  "_50434_",
  "_50435_",
  "_50436_",
  "_50443_",
  "_50444_",
  "_50445_",
  "_50446_",
  "_50447_",
  "_50448_",
  "_50454_",
  "_50455_",
  "_50456_",
  "_50457_",
  "_50458_",
  "_50459_",
  "_50465_",
  "_50466_",
  "_50467_",
  "_50468_",
  "_50469_",
  "_50470_",
  "_50476_",
  "_50477_",
  "_50478_",
  "_50479_",
  "_50480_",
  "_50481_",
  "_50488_",
  "_50489_",
  "_50490_",
  "_50493_",
  "_50494_",
  "_50495_",
  "_50498_",
  "_50499_",
  "_50500_",
  "_50501_",
  "_50502_",
  "_50503_",
  "_50504_",
  "_50505_",
  "_50508_",
  "_50509_",
  "_50510_",
  "_50511_",
  "_50512_",
  "_50513_",
  "_50514_",
  "_50515_",
  "_50518_",
  "_50519_",
  "_50520_",
  "_50521_",
  "_50522_",
  "_50523_",
  "_50524_",
  "_50525_",
  "_50528_",
  "_50529_",
  "_50530_",
  "_50531_",
  "_50532_",
  "_50533_",
  "_50534_",
  "_50537_",
  "_50538_",
  "_50539_",
  "_50540_",
  "_50541_",
  "_50542_",
  "_50543_",
  "_50544_",
  "_50545_",
  "_50546_",
  "_50547_",
  "_50548_",
  "_50549_",
  "_50550_",
  "_50551_",
  "_50552_",
  "_50553_",
  "_50554_",
  "_50557_",
  "_50558_",
  "_50559_",
  "_50560_",
  "_50561_",
  "_50562_",
  "_50563_",
  "_50564_",
  "_50565_",
  "_50566_",
  "_50567_",
  "_50568_",
  "_50569_",
  "_50570_",
  "_50571_",
  "_50572_",
  "_50573_",
  "_50574_",
  "_50575_",
  "_50576_",
  "_50582_",
  "_50583_",
  "_50584_",
  "_50588_",
  "_50589_",
  "_50590_",
  "_50596_",
  "_50597_",
  "_50598_",
  "_50599_",
  "_50600_",
  "_50601_",
  "_50602_",
  "_50603_",
  "_50604_",
  "_50610_",
  "_50611_",
  "_50612_",
  "_50613_",
  "_50614_",
  "_50615_",
  "_50616_",
  "_50617_",
  "_50618_",
  "_50619_",
  "_50620_",
  "_50621_",
  "_50622_",
  "_50623_",
  "_50624_",
  "_50627_",
  "_50628_",
  "_50629_",
  "_58779_",
  "_58780_",
  "_58781_",
  "_58782_",
  "_58783_",
  "_58785_",
  "_58786_",
  "_58789_",
  "_58790_",
  "_65154_",
  "_65155_",
  "_65156_",
  "_65157_",
  "_65158_",
  "_65159_",
  "_65160_",
  "_65161_",
  "_65162_",
  "_65163_",
  "_65164_",
  "_65165_",
  "_65166_",
  "_65167_",
  "fanout5089",
  "hold10682",
  "hold10683",
  "hold10684",
  "hold10685",
  "hold10738",
  "hold10739",
  "hold10740",
  "hold10741",
  "hold7923",
  "hold7924",
  "load_slew5301",
  "load_slew5302",
  "place3335",
  "place3347",
  "place3348",
  "place3362",
  "place3363",
  "place3423",
  "place3424",
  "place3425",
  "place3426",
  "place3427",
  "place3428",
  "place3429",
  "place3430",
  "place4253",
  "u_front.u_matcher.cal_done_select_q[1]$_DFF_P__clone1_inverter",
  "u_merge.order3_q[1]$_DFF_P__inverter",
  "u_merge.order3_q[2]$_DFF_P__clone1_inverter",
  "u_merge.order3_q[2]$_DFF_P__inverter",
  "u_merge.order3_q[3]$_DFF_P__clone1_inverter",
  "u_merge.order3_q[3]$_DFF_P__inverter",
  "u_merge.order3_q[4]$_DFF_P__inverter",
  "u_merge.order3_q[7]$_DFF_P__inverter",
  "u_merge.order3_q[9]$_DFF_P__clone1_inverter",
  "u_merge.order3_q[9]$_DFF_P__inverter",
  "wire5305",
]
