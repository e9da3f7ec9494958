include = "signoff/moraine_mrg.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/moraine_mrg.v"
def = "build/flow/final/moraine_mrg.def"
gds = "build/flow/final/moraine_mrg.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-flop reset synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
