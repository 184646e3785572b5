include = ["signoff/dunnart_cre.limits.toml", "signoff/dunnart_cre.common.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/flow/results/asap7/dunnart_cre/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/dunnart_cre/base/6_final.odb"
gds = "build/eco/flow/results/asap7/dunnart_cre/base/6_final.gds"

# RELEASED LAYOUT
[frozen]
start = "build/flow/results/asap7/dunnart_cre/base/6_final.odb"
keep = ["pins", "outline", "placement"]
# The except list is the patch session's swept cells, as make eco_except prints them from its
# report.
except = [
  "_096686_", "_096690_", "_096691_", "_096705_", "_096706_", "_096711_", "_096712_", "_096713_",
  "_096724_", "_096725_", "_096728_", "_096730_", "_096733_", "_096734_", "_096735_", "_108601_",
  "_108602_", "_108603_", "_108604_", "_108625_", "_108626_", "_108627_", "_108644_", "_108646_",
  "_108647_", "_108648_", "_108649_", "_108650_", "_108651_", "_108652_", "_109117_", "_109118_",
  "_121874_", "_121875_", "_121885_", "_121886_", "_121887_", "_121907_", "_121908_", "_121917_",
  "_121919_", "_121920_", "_121921_", "_122012_", "_122013_", "_122022_", "_122023_", "_122024_",
  "_122025_", "_122051_", "_122052_", "_122067_", "_122069_", "_122070_", "_122071_", "_122092_",
  "_122093_", "_122104_", "_122105_", "_122106_", "_122107_", "_122108_", "_122148_", "_122149_",
  "_122157_", "_122160_", "_122192_", "_122193_", "_122202_", "_122203_", "_122204_", "_122205_",
  "_122221_", "_122222_", "_122231_", "_122232_", "_122233_", "_122234_", "_122255_", "_122256_",
  "_122265_", "_122266_", "_122267_", "_122268_", "_122290_", "_122291_", "_122304_", "_122305_",
  "_122306_", "_122307_", "_122308_", "_122341_", "_122342_", "_122354_", "_122355_", "_122356_",
  "_122357_", "_122374_", "_122375_", "_122384_", "_122385_", "_122386_", "_122387_", "_122412_",
  "_122413_", "_122414_", "_122423_", "_122424_", "_122425_", "_122426_", "_122445_", "_122446_",
  "_122447_", "_122457_", "_122458_", "_122459_", "_122477_", "_122478_", "_122486_", "_122487_",
  "_122488_", "_122489_", "_122490_", "_122516_", "_122517_", "_122531_", "_122532_", "_122533_",
  "_122534_", "_122550_", "_122551_", "_122567_", "_122568_", "_122569_", "_122584_", "_122585_",
  "_122594_", "_122596_", "_122597_", "_122598_", "_122623_", "_122624_", "_122633_", "_122634_",
  "_122635_", "_122636_", "_122788_", "_122789_", "_122798_", "_122799_", "_122800_", "_122801_",
  "_122884_", "_122885_", "_122896_", "_122897_", "_122898_", "_122899_", "_122900_", "_122918_",
  "_122919_", "_122929_", "_122930_", "_122931_", "_122932_", "_122951_", "_122952_", "_122963_",
  "_122964_", "_122965_", "_122966_", "_122967_", "_123065_", "_123066_", "_123076_", "_123077_",
  "_123078_", "_123079_", "_123110_", "_123111_", "_123122_", "_123123_", "_123124_", "_123125_",
  "_123149_", "_123150_", "_123163_", "_123164_", "_123165_", "_123187_", "_123195_", "_123196_",
  "_123283_", "_123284_", "_123295_", "_123296_", "_123297_", "_123298_", "_123448_", "_123449_",
  "_123458_", "_123459_", "_123460_", "_123574_", "_123584_", "_123585_", "_123586_", "_123587_",
  "_129733_", "_129743_", "_129744_", "_130347__1", "_130348__2", "_130349__3", "_130350__4",
  "_130351__5", "_130352__6", "_130353__7", "_130354__8", "_130355__9", "_130356__10", "_130357__11",
  "_130358__12", "_130359__13", "_130360__14", "_130361__15", "_130362__16", "place7852",
  "place9482",
]
reason = "the patch sweeps the cells of the old cones, which no register reads once the new cones are in (doc/plan.rst, Release 1.2 ECO)"

# SIZE OF THE CHANGE
# Bounds and their reason: doc/plan.rst, Release 1.2 ECO.
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 3000
