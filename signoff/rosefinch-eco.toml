include = ["signoff/rosefinch.limits.toml", "signoff/rosefinch.common.toml"]
design = "build/rosefinch-eco/design.json"

# Release 1.1, the scrub, as a functional ECO on release 1.0's routed chip. make eco-source writes the patched copy
# and its design description, and make eco the layout.
[files]
synth = "build/rosefinch-eco/synth/synth.v"
def = "build/rosefinch-eco/final.def"
gds = "build/rosefinch-eco/final.gds"

[[mode]]
name = "func"
sdc = ["build/rosefinch-eco/src/constraints/rosefinch.sdc"]

[[mode]]
name = "resync"
sdc = ["build/rosefinch-eco/src/constraints/rosefinch.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rosefinch-eco/src/constraints/rosefinch.sdc"]

# The release 1.0 bench's twelve runs fill the bench, so the scrub's runs come as a second bench of the same top.
[[extra_bench]]
top = "rosefinch_tb"
files = [
  "build/rosefinch-eco/src/tb/rv32_model.sv",
  "build/rosefinch-eco/src/tb/bus_model.sv",
  "build/rosefinch-eco/src/tb/spi_master.sv",
  "build/rosefinch-eco/src/tb/rosefinch_tb.sv",
]
# The scrub's program image is in the patched copy, which the bench reads from the project's root.
plusargs = [
  "+test=scrub +cases=build/rosefinch-eco/src/tests/cases/",
  "+test=scrub_conflicts +cases=build/rosefinch-eco/src/tests/cases/",
  "+test=scrub_reset +cases=build/rosefinch-eco/src/tests/cases/",
  "+test=scrub_auto_resync +cases=build/rosefinch-eco/src/tests/cases/",
  "+test=scrub_cap_three_way +cases=build/rosefinch-eco/src/tests/cases/",
]
timescale = "1ns/1ps"

# RELEASE 1.0
# The ECO keeps release 1.0's outline, pins and pin order, and leaves its replicas, pads, SRAMs and cells where they
# are.
[frozen]
start = "build/rosefinch/final.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the cells listed were swept from the cones that the ECO netlist replaced, since they drove nothing else; make eco-frozen-except writes the list from the ECO netlist script's report"
# BEGIN REMOVED CELLS
except = [
  "_06068_", "_06158_", "_06159_", "_07346_", "_07348_", "_07350_", "_07351_", "_07352_", "_07623_", "_08284_",
  "_08285_", "_08339_", "_08340_", "_08342_", "_08359_", "_08367_", "_08368_", "_08370_", "_08374_", "_08379_",
  "_08380_", "_08381_", "_08382_", "_08396_", "_08398_", "_08403_", "_08404_", "_08405_", "_08406_", "_08407_",
  "_08408_", "_08409_", "_08412_", "_08413_", "_08424_", "_08425_", "_08426_", "_08428_", "_08439_", "_08440_",
  "_08441_", "_08442_", "_08443_", "_08444_", "_08447_", "_08456_", "_08457_", "_08458_", "_08459_", "_08460_",
  "_08470_", "_08475_", "_08476_", "_08479_", "_08480_", "_08481_", "_08482_", "_08484_", "_08486_", "_08492_",
  "_08504_", "_08505_", "_08506_", "_08507_", "_08508_", "_08510_", "_08511_", "_08512_", "_08513_", "_08514_",
  "_08515_", "_08519_", "_08520_", "_08524_", "_08525_", "_08526_", "_08527_", "_08528_", "_08529_", "_08530_",
  "_08532_", "_08533_", "_08534_", "_08535_", "_08536_", "_08538_", "_08539_", "_08540_", "_08544_", "_08545_",
  "_08547_", "_08549_", "_08550_", "_08551_", "_08552_", "_08554_", "_08555_", "_08556_", "_08557_", "_08558_",
  "_08559_", "_08561_", "_08562_", "_08564_", "_08566_", "_08567_", "_08568_", "_08570_", "_08571_", "_08572_",
  "_08573_", "_08574_", "_08575_", "_08576_", "_08577_", "_08579_", "_08580_", "_08581_", "_08584_", "_08586_",
  "_08587_", "_08588_", "_08589_", "_08590_", "_08591_", "_08592_", "_08593_", "_08596_", "_08597_", "_08598_",
  "_08601_", "_08674_", "_08675_", "_08677_", "_08678_", "_08683_", "_09090_", "_09132_", "_09133_", "_09223_",
  "_09224_", "_09226_", "_09585_", "_09586_", "_09587_", "_09588_", "_09589_", "_09590_", "_09591_", "_09618_",
  "_09621_", "_09622_", "_09623_", "_09625_", "_09626_", "_09704_", "_09705_", "_09706_", "_09707_", "_09708_",
  "_09709_", "_09710_", "_09711_", "_09712_", "_09733_", "_09734_", "_09735_", "_09737_", "_09738_", "_09739_",
  "_10025_", "_10026_", "_10027_", "_10028_", "_10029_", "_10030_", "_10031_", "_10032_", "_10033_", "_10034_",
  "_10035_", "_10036_", "_10037_", "_10038_", "_10039_", "_10040_", "_10041_", "_10042_", "_10043_", "_10044_",
  "_10045_", "_10046_", "_10047_", "_10048_", "_10049_", "_10050_", "_10051_", "_10341_", "_10342_", "_10352_",
  "_10354_", "_10355_", "_10356_", "_10357_", "_10358_", "_10360_", "_10361_", "_10362_", "_10365_", "_10366_",
  "_10367_", "_10368_", "_10370_", "_10371_", "_10372_", "_10373_", "_10374_", "_10375_", "_10377_", "_10378_",
  "_10380_", "_10381_", "_10383_", "_10384_", "_10386_", "_10387_", "_10389_", "_10390_", "_10392_", "_10393_",
  "_10395_", "_10396_", "_10397_", "_10398_", "_10399_", "_10400_", "_10401_", "_10402_", "_10403_", "_10404_",
  "_10406_", "_10454_", "_10455_", "_10456_", "_10457_", "_10458_", "_10465_", "_10466_", "_10467_", "_10468_",
  "_10469_", "_10470_", "_10471_", "_10472_", "_10473_", "_10474_", "_10475_", "_10476_", "_10477_", "_10478_",
  "_10479_", "_10544_", "_10545_", "_10546_", "_10548_", "_10549_", "_10550_", "_10551_", "_10552_", "_10554_",
  "_10582_", "_10583_", "_10584_", "_10585_", "_10589_", "_10592_", "_10595_", "_10598_", "_10601_", "_10604_",
  "_10607_", "_10611_", "_10613_", "_10616_", "_10619_", "_10620_", "_10621_", "_10622_", "_10623_", "_10624_",
  "_10625_", "_10626_", "_10627_", "_10628_", "_10629_", "_10630_", "_10631_", "_10632_", "_10633_", "_10634_",
  "_10635_", "_10646_", "_10648_", "_10671_", "_10672_", "_10673_", "_10694_", "_10695_", "_10696_", "_10697_",
  "_10698_", "_10699_", "_10700_", "_10701_", "_10702_", "_10703_", "_10729_", "_10730_", "_10731_", "_10732_",
  "_10733_", "_10734_", "_10735_", "_10736_", "_10737_", "_10738_", "_10741_", "_10742_", "_10743_", "_10744_",
  "fanout3159", "hold2585", "hold2586", "hold2710", "hold2716", "hold2722", "hold2723", "hold2732", "hold2747",
  "hold2748", "hold2750", "hold2762", "hold2858", "hold2860", "hold2862", "hold2864", "hold2865", "hold2866",
  "hold2867", "hold2870", "hold2872", "hold2874", "hold2875", "hold2878", "hold2879", "hold2881", "hold2883",
  "hold2888", "hold2889", "hold2891", "hold2892", "hold2924", "hold3201", "hold3206", "hold3208", "hold3209",
  "hold3229", "hold3230", "hold3251", "hold3256", "hold3269", "hold3282", "hold3284", "hold3299", "hold3301",
  "hold3306", "hold3317", "hold3327", "hold3332", "hold3341", "hold3394", "rebuffer1166", "rebuffer1242",
  "rebuffer1434", "rebuffer1435", "rebuffer1450", "rebuffer1451", "rebuffer2441",
]
# END REMOVED CELLS

# TARGETS OF THE ECO
# No cell of release 1.0 moves. The added cells are the scrub's own, the replaced cones and the buffers that repair
# and hold fixing add; the rerouted nets include the neighbours that the router moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "nets_rerouted"
max = 3500
