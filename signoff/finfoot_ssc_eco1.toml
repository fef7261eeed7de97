# Finfoot-SSC release 1.1 sign-off configuration: the lane gate hold, built as
# a functional ECO on the routed database of release 1.0
include = "signoff/finfoot_ssc_eco1.limits.toml"
name = "finfoot_ssc_eco1"
design = "build/eco/design.json"

# Layout views
[files]
# The synthesized netlist of the change: 1.0's synthesis with the patched
# RTL's cones in place, as the layout has them (see the run record of the ECO)
synth = "build/eco/synth/finfoot_ssc_eco.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# SRAM macros of the kit
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Modes: functional, and scan shift with the regional gates held open
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement; the scan outputs are tied low in the RTL"

# Clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset input asserts the core reset synchronizer at once and is released on its second edge"

[[crossing]]
scheme = "reset"
from = ["bcn_rst_n"]
to = ["u_bcn_reset.stage1", "u_bcn_reset.stage2"]
modes = ["func"]
reason = "the beacon reset input asserts the beacon reset synchronizer at once and is released on its second edge"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "the APB reset input asserts the APB reset synchronizer at once and is released on its second edge"

[[crossing]]
scheme = "reset"
from = ["u_bcn_reset.stage2", "u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronized beacon reset reaches the core, and the synchronized core reset the APB bridge, each through a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "bcn_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset asserts its domain's synchronous resets through the clear of its synchronizer's last stage, without a clock; the input stays low for its minimum length (48 core, 4 beacon or 4 APB cycles), so every register settles to its reset value, and the release is synchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_bcn_rx.rec_req", "u_bcn_rx.start_level", "u_bcn_rx.bad_toggle", "u_bcn_rx.overrun_toggle"]
reason = "beacon record request, beacon-start level and error toggles, each into a two-stage core synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bcn_cross.rec_ack"]
reason = "record acknowledge of the four-phase handshake into a two-stage beacon synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regfile.ack"]
reason = "request and acknowledge of the APB four-phase handshake, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_bcn_rx.rec_time"]
to = ["u_bcn_cross.rec_time"]
reason = "the beacon record is held from the request until the acknowledge returns, and the core captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write", "u_apb_bridge.addr", "u_apb_bridge.wdata"]
to = ["u_regfile.write_q", "u_regfile.addr_q", "u_regfile.wdata_q"]
reason = "the APB access is held from the request until the acknowledge returns, and the core captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.rdata", "u_regfile.err"]
to = ["u_apb_bridge.apb_prdata_q", "u_apb_bridge.apb_pslverr_q"]
reason = "read data and error are held from the acknowledge until the request falls, and the bridge captures them only after the synchronized acknowledge"

# Activity for power from the sustained workload run
[power]
workload = "test=workload"

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word-aligned, so the byte address bits are ignored, as the interface guide states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access in the setup phase on apb_psel, and apb_pready can rise only after the core's handshake, several APB cycles later, so the access phase needs no separate qualifier"

# Hand-off views of release 1.1, against a fresh make handoff on the ECO database
[[rebuilt]]
committed = "handoff/1.1/finfoot_ssc.lef"
built = "build/eco/handoff/finfoot_ssc.lef"

[[rebuilt]]
committed = "handoff/1.1/finfoot_ssc_ss.lib"
built = "build/eco/handoff/finfoot_ssc_ss.lib"

[[rebuilt]]
committed = "handoff/1.1/finfoot_ssc_ff.lib"
built = "build/eco/handoff/finfoot_ssc_ff.lib"

[[rebuilt]]
committed = "handoff/1.1/finfoot_ssc_clock.rpt"
built = "build/eco/handoff/finfoot_ssc_clock.rpt"

# Bounds on the change, set from the patched RTL's synthesis before the ECO
# ran: the cones hold C = 831 cells (827 gates and the 4 new flops), with
# I = 831 nets inside them and E = 1,232 nets at their edges. Repair may add as
# many cells again as the cones hold; the old logic that goes is no larger
# than the cones that replace it; no old cell moves or changes size; and the
# nets routed again are at most twice those that the change touches (inside,
# at the edges, and about C nets of removed cells).
[[goal]]
figure = "cells_added"
max = 1662

[[goal]]
figure = "cells_removed"
max = 831

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5788

# The ECO keeps release 1.0's ports, pins, outline, clock tree and placement.
# The only changes allowed are the four GATE_HOLD scan flops, which join the
# register file's leaf clock net (clock_tree), and the old cone cells that the
# change removes because the new cones replace them (placement).
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_regfile.cfg_gate_hold*",
  # begin of the cells that the change removes, generated by eco/frozen_except.py
  "_067919_",
  "_067920_",
  "_069460_",
  "_069981_",
  "_070035_",
  "_075065_",
  "_075110_",
  "_075111_",
  "_075122_",
  "_075609_",
  "_076513_",
  "_076525_",
  "_076913_",
  "_076914_",
  "_077238_",
  "_077524_",
  "_077860_",
  "_078126_",
  "_078134_",
  "_078137_",
  "_078154_",
  "_078161_",
  "_080281_",
  "_082834_",
  "_083114_",
  "_083122_",
  "_083590_",
  "_083747_",
  "_085390_",
  "_085604_",
  "_085649_",
  "_085650_",
  "_085651_",
  "_085652_",
  "_086373_",
  "_086606_",
  "_090046_",
  "_090173_",
  "_090174_",
  "_090175_",
  "_090715_",
  "_091027_",
  "_091028_",
  "_091699_",
  "_091914_",
  "_093427_",
  "_093428_",
  "_093431_",
  "_093432_",
  "_093433_",
  "_093434_",
  "_093435_",
  "_093436_",
  "_093437_",
  "_093438_",
  "_093439_",
  "_093442_",
  "_093443_",
  "_093444_",
  "_093445_",
  "_093446_",
  "_093447_",
  "_093448_",
  "_093449_",
  "_093450_",
  "_093451_",
  "_093452_",
  "_093453_",
  "_093454_",
  "_093455_",
  "_093456_",
  "_093457_",
  "_093458_",
  "_093459_",
  "_093460_",
  "_093461_",
  "_093462_",
  "_093463_",
  "_093464_",
  "_093465_",
  "_093466_",
  "_093467_",
  "_093468_",
  "_093469_",
  "_093470_",
  "_093471_",
  "_093481_",
  "_093682_",
  "_093683_",
  "_093684_",
  "_093685_",
  "_093686_",
  "_093687_",
  "_093688_",
  "_093689_",
  "_093690_",
  "_093691_",
  "_093692_",
  "_093693_",
  "_093694_",
  "_093695_",
  "_093696_",
  "_093697_",
  "_093698_",
  "_094551_",
  "_094552_",
  "_094553_",
  "_094554_",
  "_094555_",
  "_094556_",
  "_094557_",
  "_094558_",
  "_094559_",
  "_094560_",
  "_094561_",
  "_094562_",
  "_094563_",
  "_094668_",
  "_094691_",
  "_094692_",
  "_095438_",
  "_095439_",
  "_095440_",
  "_095731_",
  "_095786_",
  "_095903_",
  "_095904_",
  "_095905_",
  "_095906_",
  "_096211_",
  "_097997_",
  "_098590_",
  "_101738_",
  "_101973_",
  "_102139_",
  "_102140_",
  "_102141_",
  "_102142_",
  "_102143_",
  "_102612_",
  "_102614_",
  "_102615_",
  "_103850_",
  "_103851_",
  "_103852_",
  "_103853_",
  "_103854_",
  "_103855_",
  "_103856_",
  "_103857_",
  "_103858_",
  "_103860_",
  "_103894_",
  "_103895_",
  "_103896_",
  "_103897_",
  "_103898_",
  "_103899_",
  "_103900_",
  "_103901_",
  "_103904_",
  "_103905_",
  "_103906_",
  "_103907_",
  "_103908_",
  "_103909_",
  "_103910_",
  "_103911_",
  "_103912_",
  "_103913_",
  "_103914_",
  "_103915_",
  "_103918_",
  "_104104_",
  "_104105_",
  "_104106_",
  "_104107_",
  "_104108_",
  "_104124_",
  "_104549_",
  "_104550_",
  "_104551_",
  "_104552_",
  "_104553_",
  "_104554_",
  "_104555_",
  "_104556_",
  "_104557_",
  "_104558_",
  "_104559_",
  "_104567_",
  "_104568_",
  "_104569_",
  "_104570_",
  "_104571_",
  "_104572_",
  "_104628_",
  "_104958_",
  "_104971_",
  "_104972_",
  "_104973_",
  "_104974_",
  "_104975_",
  "_104976_",
  "_104977_",
  "_104978_",
  "_104979_",
  "_104980_",
  "_104981_",
  "_104982_",
  "_104983_",
  "_104984_",
  "_105085_",
  "_105086_",
  "_105094_",
  "_105157_",
  "_105164_",
  "_105166_",
  "_105167_",
  "_105175_",
  "_105176_",
  "_105177_",
  "_105448_",
  "_105449_",
  "_105450_",
  "_105451_",
  "_105828_",
  "_107041_",
  "_107093_",
  "_107094_",
  "_107095_",
  "_107107_",
  "_108153_",
  "_108242_",
  "_108243_",
  "_108252_",
  "_108253_",
  "_108591_",
  "_108592_",
  "_108593_",
  "_108594_",
  "_108595_",
  "_108596_",
  "_108597_",
  "_108598_",
  "_108599_",
  "_108600_",
  "_108601_",
  "_108602_",
  "_108603_",
  "_108604_",
  "_108605_",
  "_108606_",
  "_108607_",
  "_108608_",
  "_108609_",
  "_108610_",
  "_108611_",
  "_108612_",
  "_108613_",
  "_108614_",
  "_108622_",
  "_108623_",
  "_108624_",
  "_108625_",
  "_108626_",
  "_108627_",
  "_108628_",
  "_108629_",
  "_108630_",
  "_108631_",
  "_108632_",
  "_108633_",
  "_108634_",
  "_108635_",
  "_108636_",
  "_108637_",
  "_108638_",
  "_108639_",
  "_108640_",
  "_108641_",
  "_108642_",
  "_108643_",
  "_108644_",
  "_108645_",
  "_108646_",
  "_108647_",
  "_108648_",
  "_108649_",
  "_108650_",
  "_108651_",
  "_108652_",
  "_108653_",
  "_108654_",
  "_108655_",
  "_108656_",
  "_108657_",
  "_108658_",
  "_108659_",
  "_108660_",
  "_108661_",
  "_108662_",
  "_108663_",
  "_108664_",
  "_108665_",
  "_108666_",
  "_108667_",
  "_108668_",
  "_108669_",
  "_108670_",
  "_108671_",
  "_108672_",
  "_108673_",
  "_108674_",
  "_108675_",
  "_108676_",
  "_108677_",
  "_108678_",
  "_108679_",
  "_108680_",
  "_108681_",
  "_108868_",
  "_108869_",
  "_108870_",
  "_108871_",
  "_108990_",
  "_109134_",
  "_109144_",
  "_109229_",
  "_109230_",
  "_109231_",
  "_109232_",
  "_109236_",
  "_109237_",
  "_109238_",
  "_109241_",
  "_109242_",
  "_109243_",
  "_109244_",
  "_109245_",
  "_109264_",
  "_109265_",
  "_109266_",
  "_109267_",
  "_109268_",
  "_109269_",
  "_109270_",
  "_109271_",
  "_109272_",
  "_109273_",
  "_109274_",
  "_109275_",
  "_109299_",
  "_109300_",
  "_109301_",
  "_109302_",
  "_109303_",
  "_109304_",
  "_109305_",
  "_109306_",
  "_109307_",
  "_109308_",
  "_109309_",
  "_109310_",
  "_109311_",
  "_109312_",
  "_109313_",
  "_109314_",
  "_109315_",
  "_109316_",
  "_109322_",
  "_109337_",
  "_109338_",
  "_109339_",
  "_109340_",
  "_109341_",
  "_109342_",
  "_109343_",
  "_109344_",
  "_109345_",
  "_109365_",
  "_109366_",
  "_109367_",
  "_109368_",
  "_109369_",
  "_109370_",
  "_109371_",
  "_109379_",
  "_109380_",
  "_109381_",
  "_109382_",
  "_109383_",
  "_109384_",
  "_109385_",
  "_109386_",
  "_109387_",
  "_109388_",
  "_109389_",
  "_109390_",
  "_109391_",
  "_109392_",
  "_109393_",
  "_109394_",
  "_109395_",
  "_109396_",
  "_109397_",
  "_109406_",
  "_109407_",
  "_109408_",
  "_109409_",
  "_109410_",
  "_109411_",
  "_109412_",
  "_109413_",
  "_109414_",
  "_109491_",
  "_109492_",
  "_109493_",
  "_109494_",
  "_109495_",
  "_109496_",
  "_109497_",
  "_109500_",
  "_109501_",
  "_109502_",
  "_109503_",
  "_109504_",
  "_109505_",
  "_109506_",
  "_109507_",
  "_109508_",
  "_109509_",
  "_109510_",
  "_109511_",
  "_109517_",
  "_109518_",
  "_109519_",
  "_109520_",
  "_109531_",
  "_109543_",
  "_109544_",
  "_109656_",
  "_109657_",
  "_109773_",
  "_109774_",
  "_109795_",
  "_109796_",
  "_109826_",
  "_109827_",
  "_109829_",
  "_109830_",
  "_109831_",
  "_109845_",
  "_109846_",
  "_109859_",
  "_109860_",
  "_109865_",
  "_109906_",
  "_109907_",
  "_109908_",
  "_109909_",
  "_109910_",
  "_109911_",
  "_109912_",
  "_109913_",
  "_109939_",
  "_109940_",
  "_109941_",
  "_109942_",
  "_109943_",
  "_109944_",
  "_109945_",
  "_110002_",
  "_110004_",
  "_110032_",
  "_110033_",
  "_110049_",
  "_110058_",
  "_110059_",
  "_110060_",
  "_110066_",
  "_110067_",
  "_110097_",
  "_111446_",
  "_111447_",
  "_111485_",
  "_111486_",
  "_111488_",
  "_111489_",
  "_111492_",
  "_111493_",
  "_111494_",
  "_111495_",
  "_111496_",
  "_111497_",
  "_111498_",
  "_111499_",
  "_111500_",
  "_111501_",
  "_111502_",
  "_111503_",
  "_111504_",
  "_111505_",
  "_111506_",
  "_111507_",
  "_111508_",
  "_111509_",
  "_111510_",
  "_111511_",
  "_111512_",
  "_111513_",
  "_111514_",
  "_111515_",
  "_111516_",
  "_111517_",
  "_111518_",
  "_111519_",
  "_111520_",
  "_111521_",
  "_111522_",
  "_111523_",
  "_111524_",
  "_111525_",
  "_111526_",
  "_111527_",
  "_111528_",
  "_111529_",
  "_111530_",
  "_111531_",
  "_111532_",
  "_111533_",
  "_111534_",
  "_111535_",
  "_111536_",
  "_111537_",
  "_111538_",
  "_111539_",
  "_111540_",
  "_111541_",
  "_111542_",
  "_111543_",
  "_111544_",
  "_111545_",
  "_111546_",
  "_111547_",
  "_111548_",
  "_111549_",
  "_111550_",
  "_111551_",
  "_111552_",
  "_111553_",
  "_111554_",
  "_111555_",
  "_111556_",
  "_111557_",
  "_111560_",
  "_111821_",
  "_112032_",
  "_112136_",
  "_112137_",
  "_112140_",
  "_112141_",
  "_112142_",
  "_112143_",
  "_112144_",
  "_112147_",
  "_112148_",
  "_112149_",
  "_112150_",
  "_112266_",
  "_112305_",
  "_112392_",
  "_112393_",
  "_112394_",
  "_112395_",
  "_112396_",
  "_112397_",
  "_112398_",
  "_112491_",
  "_112492_",
  "_112493_",
  "_112494_",
  "_112497_",
  "_112498_",
  "_112499_",
  "_112500_",
  "_112501_",
  "_112502_",
  "_112503_",
  "_112504_",
  "_112505_",
  "_112507_",
  "_112509_",
  "_112510_",
  "_112511_",
  "_112512_",
  "_112513_",
  "_112514_",
  "_112515_",
  "_112516_",
  "_112517_",
  "_112518_",
  "_112519_",
  "_112520_",
  "_112521_",
  "_112522_",
  "_112523_",
  "_112524_",
  "_112525_",
  "_112527_",
  "_112531_",
  "_112532_",
  "_112533_",
  "_112534_",
  "_113216_",
  "_113217_",
  "_113218_",
  "_113219_",
  "_113220_",
  "_113221_",
  "_113222_",
  "_113223_",
  "_113224_",
  "_113225_",
  "_113226_",
  "_113227_",
  "_113228_",
  "_113229_",
  "_113230_",
  "_113263_",
  "_113264_",
  "_113265_",
  "_113266_",
  "_113267_",
  "_113268_",
  "_113269_",
  "_113270_",
  "_113271_",
  "_113272_",
  "_113273_",
  "_113274_",
  "_113380_",
  "_113381_",
  "_113411_",
  "_113412_",
  "_113413_",
  "_113414_",
  "_113415_",
  "_113416_",
  "_113417_",
  "_113418_",
  "_113419_",
  "_113420_",
  "_113421_",
  "_113442_",
  "_113461_",
  "_113532_",
  "_113546_",
  "_113547_",
  "_113548_",
  "_113553_",
  "_113632_",
  "_113633_",
  "_113634_",
  "_113635_",
  "_113636_",
  "_113637_",
  "_113814_",
  "_113815_",
  "_113816_",
  "_113845_",
  "_113852_",
  "_113920_",
  "_114102_",
  "_114103_",
  "_114151_",
  "_114152_",
  "_114272_",
  "_114273_",
  "_114274_",
  "_114389_",
  "_114411_",
  "_114421_",
  "_114422_",
  "load_slew7690",
  "rebuffer115",
  "rebuffer117",
  "rebuffer143",
  "rebuffer145",
  "rebuffer146",
  "rebuffer147",
  "rebuffer150",
  "rebuffer153",
  "rebuffer154",
  "rebuffer155",
  "rebuffer189",
  "rebuffer211",
  "rebuffer2153",
  "rebuffer2181",
  "rebuffer230",
  "rebuffer245",
  "rebuffer2545",
  "rebuffer2783",
  "rebuffer2897",
  "rebuffer3055",
  "rebuffer3056",
  "rebuffer3108",
  "rebuffer3126",
  "rebuffer3135",
  "rebuffer3136",
  "rebuffer3139",
  "rebuffer3140",
  "rebuffer3141",
  "rebuffer3142",
  "rebuffer3202",
  "rebuffer3204",
  "rebuffer347",
  "rebuffer386",
  "rebuffer392",
  "rebuffer401",
  "rebuffer403",
  "rebuffer405",
  "rebuffer417",
  "rebuffer426",
  "rebuffer465",
  "rebuffer467",
  "rebuffer472",
  "rebuffer4887",
  "rebuffer4891",
  "rebuffer5108",
  "rebuffer5109",
  "rebuffer5205",
  "rebuffer5215",
  "rebuffer5223",
  "rebuffer5224",
  "rebuffer5230",
  "rebuffer5231",
  "rebuffer5237",
  "rebuffer5241",
  "rebuffer5251",
  "rebuffer5252",
  "rebuffer5253",
  "rebuffer5276",
  "rebuffer5280",
  "rebuffer5287",
  "rebuffer5298",
  "rebuffer5453",
  "rebuffer5530",
  "rebuffer5542",
  "rebuffer5545",
  "rebuffer5546",
  "rebuffer5855",
  "rebuffer5862",
  "rebuffer5863",
  "rebuffer6107",
  "rebuffer6110",
  "rebuffer6113",
  "rebuffer6147",
  "rebuffer6198",
  "rebuffer6244",
  "rebuffer6257",
  "rebuffer6258",
  "rebuffer6262",
  "rebuffer6271",
  "rebuffer7714",
  "rebuffer7719",
  "rebuffer7897",
  "remap8133",
  "remap8134",
  "remap8430",
  "remap8431",
  "remap8432",
  "remap8543",
  "remap8544",
  "remap8545",
  "remap8546",
  "remap8547",
  "remap8548",
  "remap8728",
  "remap9560",
  "remap9561",
  "remap9661",
  "remap9662",
  # end of the generated cells
]
reason = "the lane gate hold adds four scan flops on the register file's leaf clock net and removes the old logic that the new cones replace"
