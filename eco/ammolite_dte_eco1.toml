# ----------------------------------------------------------------------------
# ammolite_dte_eco1.toml : sign-off configuration of ECO 1
# ----------------------------------------------------------------------------
include = ["signoff/ammolite_dte_eco1.limits.toml", "signoff/ammolite_dte_block.toml"]
design  = "build/ammolite_dte_eco1/source/design.json"
patience = 3

[vars]
build = "build/ammolite_dte_eco1"
start = "build/ammolite_dte_eco1/eco1_0_start.odb"

# The equivalence reference is the resynthesized patched RTL.
[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================
# The start is release 1.1's routed database before fill, with the one
# instance renamed that the final stage renames (eco1_start.tcl). The netlist and
# the logic change by the ECO's own cells, and the base layers by their
# placement and the fill that follows, so those three are not kept.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "netlist and logic change by the new rule 12 and ID terms, and base_layers by the new cells and the fill after them; the excepted cells are the frozen logic of the old terms, which drives nothing after the change and is removed"
# except: written by eco/eco1_except.py from the removed cells of the ECO
except = [
  "_101245_", "_101246_", "_101247_", "_101248_", "_101249_", "_101250_", "_101251_", "_101252_",
  "_101253_", "_101254_", "_101255_", "_101256_", "_101257_", "_101258_", "_101259_", "_101260_",
  "_101261_", "_101262_", "_101263_", "_101264_", "_101265_", "_101266_", "_101267_", "_101268_",
  "_101269_", "_101270_", "_101271_", "_101272_", "_101273_", "_101274_", "_101275_", "_101276_",
  "_101277_", "_101278_", "_101279_", "_101280_", "_101281_", "_101282_", "_101283_", "_101284_",
  "_101285_", "_101286_", "_101287_", "_101288_", "_101289_", "_101290_", "_101291_", "_101292_",
  "_101293_", "_101294_", "_101295_", "_101296_", "_101297_", "_101298_", "_101299_", "_101300_",
  "_101301_", "_101302_", "_101303_", "_101304_", "_101305_", "_101306_", "_101307_", "_101308_",
  "_101309_", "_101310_", "_101311_", "_101312_", "_101313_", "_101314_", "_101315_", "_101316_",
  "_101317_", "_101318_", "_101319_", "_101320_", "_101321_", "_101322_", "_101323_", "_101324_",
  "_101325_", "_101326_", "_101327_", "_101328_", "_101329_", "_101330_", "_101331_", "_101332_",
  "_106471_", "_106472_", "_106473_", "_106474_", "_106475_", "_106476_", "_106477_", "_106478_",
  "_106479_", "_106480_", "_106481_", "_106482_", "_106483_", "_106484_", "_106485_", "_106486_",
  "_106487_", "_106488_", "_106489_", "_106490_", "_106491_", "_106492_", "_106493_", "_106494_",
  "_106495_", "_106496_", "_106497_", "_106498_", "_106499_", "_106500_", "_106501_", "_106892_",
  "_106893_", "_106894_", "_106895_", "_106896_", "_106897_", "_106898_", "_106899_", "_106900_",
  "_106901_", "_106902_", "_106903_", "_106904_", "_106905_", "_106906_", "_106907_", "_106908_",
  "_106909_", "_106910_", "_106911_", "_106912_", "_106913_", "_106914_", "_106915_", "_106916_",
  "_106917_", "_106918_", "_106919_", "_106920_", "_106921_", "_106922_", "_106923_", "_106924_",
  "_106925_", "_106926_", "_106927_", "_106928_", "_106929_", "_106930_", "_106931_", "_106932_"
]
# except: end

# ============================================================================
# ECO targets
# ============================================================================
# The size is the one derived in the Design Plan, section 13.3, and the
# rerouted nets about 5% of the block's: the trial on run 11 changed 3,267
# nets in its route and 74 in its first repair round.
[[goal]]
figure = "cells_added"
max    = 2350

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3600
