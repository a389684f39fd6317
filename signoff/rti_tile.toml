include = "signoff/rti_tile.limits.toml"
design = "designs/rti_tile.json"

[files]
synth = "build/rti_tile/1_synth.v"
odb = "build/rti_tile/final.odb"
gds = "build/rti_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rti_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rti_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
