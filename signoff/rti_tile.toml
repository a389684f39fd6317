include = "signoff/rti_tile.limits.toml"
design = "designs/rti_tile.json"

[files]
synth = "build/rti_tile/1_synth.v"
odb = "build/rti_tile/final.odb"
gds = "build/rti_tile/final.gds"

# the top's SRAMs, which the bench simulates around the tile
[[macro]]
name = "fakeram_256x128"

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

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
