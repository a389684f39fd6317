include = "signoff/rti_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rti_top/1_synth.v"
odb = "build/rti_top/final.odb"
gds = "build/rti_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rti_tile"
lef = "build/rti_tile/rti_tile.lef"
gds = "build/rti_tile/final.gds"
lib = { slow = "build/rti_tile/rti_tile_SS.lib", typical = "build/rti_tile/rti_tile_TT.lib", fast = "build/rti_tile/rti_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rti_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rti_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
