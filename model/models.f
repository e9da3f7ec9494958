model/sram/fakeram_256x64.v
model/sram/fakeram7_256x32.v
model/cells/ICGx1_ASAP7_75t_SL.v
model/cells/INVx1_ASAP7_75t_R.v
model/cells/AO22x1_ASAP7_75t_R.v
