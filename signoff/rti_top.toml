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

# Ports that the interface leaves unread or constant (Ports, fill port and AHB-lite slave).
[[allow]]
what = "unread_input"
names = ["fill_data[480]", "fill_data[481]", "fill_data[482]", "fill_data[483]", "fill_data[484]", "fill_data[485]", "fill_data[486]", "fill_data[487]", "fill_data[488]", "fill_data[489]", "fill_data[490]", "fill_data[491]", "fill_data[492]", "fill_data[493]", "fill_data[494]", "fill_data[495]", "fill_data[496]", "fill_data[497]", "fill_data[498]", "fill_data[499]", "fill_data[500]", "fill_data[501]", "fill_data[502]", "fill_data[503]", "fill_data[504]", "fill_data[505]", "fill_data[506]", "fill_data[507]", "fill_data[508]", "fill_data[509]", "fill_data[510]", "fill_data[511]"]
reason = "bits 511:480 of the triangle word are not read; the word's fields end at bit 479"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave tells a transfer by htrans[1] alone: NONSEQ and SEQ start one, IDLE and BUSY do not"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave always answers OKAY"

# ports that the specification leaves to the project
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ray_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Crossings between clk and hclk (plan, Clocks and resets; rtl/control/rti_settings_cdc.sv)
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.copy_request_reg", "u_settings_cdc.copy_acknowledge_reg", "u_settings_cdc.copy_needed_reg", "u_settings_cdc.count_request_reg", "u_settings_cdc.count_acknowledge_reg"]
reason = "toggle and level handshakes of the settings copy and the counter snapshot, each through a two-stage rti_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_reg", "compute_rst_n_reg"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_settings_cdc.u_fabric_reset_sync.stage1_reg"]
reason = "the fabric reset is copied into clk through a two-stage synchronizer; the slave itself uses hresetn as an hclk input"

[[crossing]]
scheme = "reset"
from = ["crossing_rst_n_reg"]
to = ["u_settings_cdc.u_compute_reset_sync.stage1_reg"]
reason = "the compute reset is copied into hclk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.source[*]_reg"]
to = ["copy[*]_reg", "u_sequencer.copy_enable_reg"]
reason = "the settings are held in source while the request toggles; clk captures them through a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["test_snapshot[*]_reg", "ambig_snapshot[*]_reg"]
to = ["u_ahb.test_held[*]_reg", "u_ahb.ambig_held[*]_reg"]
reason = "the counters are held in the snapshots until the acknowledge toggles; hclk takes them on count_done, which follows from the synchronized acknowledge"

# Two control mutants survive and reach no port of the top. A tile's input valid held high only
# changes the verdicts of empty or disabled cycles, and the verdict merge drops those, since they
# carry no read tag or belong to a masked slot. The tile's own configuration catches it with a bench
# of the tile alone.
# The exact unit's idle flag held high is redundant with the leaf counts, because a leaf's results
# are copied only after its last candidate and no younger leaf starts while a ray or a setting waits.

# The top is fed at bumps, 50 um apart on each rail, each a 16 um pad over the M9 straps.
# Generated by scripts/bump_sources.tcl from the top's grid; write it again when flow/pdn_top.tcl changes.
[power]
# VDD: 33 bumps, 440 points
sources.VDD = [["M9", 28.940, 19.000], ["M9", 28.940, 23.000], ["M9", 28.940, 27.000], ["M9", 28.940, 31.000], ["M9", 23.540, 19.000], ["M9", 23.540, 23.000], ["M9", 23.540, 27.000], ["M9", 23.540, 31.000], ["M9", 18.140, 19.000], ["M9", 18.140, 23.000], ["M9", 18.140, 27.000], ["M9", 18.140, 31.000], ["M9", 28.940, 69.000], ["M9", 28.940, 73.000], ["M9", 28.940, 77.000], ["M9", 28.940, 81.000], ["M9", 23.540, 69.000], ["M9", 23.540, 73.000], ["M9", 23.540, 77.000], ["M9", 23.540, 81.000], ["M9", 18.140, 69.000], ["M9", 18.140, 73.000], ["M9", 18.140, 77.000], ["M9", 18.140, 81.000], ["M9", 28.940, 119.000], ["M9", 28.940, 123.000], ["M9", 28.940, 127.000], ["M9", 28.940, 131.000], ["M9", 23.540, 119.000], ["M9", 23.540, 123.000], ["M9", 23.540, 127.000], ["M9", 23.540, 131.000], ["M9", 18.140, 119.000], ["M9", 18.140, 123.000], ["M9", 18.140, 127.000], ["M9", 18.140, 131.000], ["M9", 28.940, 169.000], ["M9", 28.940, 173.000], ["M9", 28.940, 177.000], ["M9", 28.940, 181.000], ["M9", 23.540, 169.000], ["M9", 23.540, 173.000], ["M9", 23.540, 177.000], ["M9", 23.540, 181.000], ["M9", 18.140, 169.000], ["M9", 18.140, 173.000], ["M9", 18.140, 177.000], ["M9", 18.140, 181.000], ["M9", 28.940, 219.000], ["M9", 28.940, 223.000], ["M9", 28.940, 227.000], ["M9", 28.940, 231.000], ["M9", 23.540, 219.000], ["M9", 23.540, 223.000], ["M9", 23.540, 227.000], ["M9", 23.540, 231.000], ["M9", 18.140, 219.000], ["M9", 18.140, 223.000], ["M9", 18.140, 227.000], ["M9", 18.140, 231.000], ["M9", 28.940, 269.000], ["M9", 28.940, 273.000], ["M9", 28.940, 277.000], ["M9", 28.940, 281.000], ["M9", 23.540, 269.000], ["M9", 23.540, 273.000], ["M9", 23.540, 277.000], ["M9", 23.540, 281.000], ["M9", 18.140, 269.000], ["M9", 18.140, 273.000], ["M9", 18.140, 277.000], ["M9", 18.140, 281.000], ["M9", 28.940, 319.000], ["M9", 28.940, 323.000], ["M9", 28.940, 327.000], ["M9", 28.940, 331.000], ["M9", 23.540, 319.000], ["M9", 23.540, 323.000], ["M9", 23.540, 327.000], ["M9", 23.540, 331.000], ["M9", 18.140, 319.000], ["M9", 18.140, 323.000], ["M9", 18.140, 327.000], ["M9", 18.140, 331.000], ["M9", 28.940, 369.000], ["M9", 28.940, 373.000], ["M9", 28.940, 377.000], ["M9", 28.940, 381.000], ["M9", 23.540, 369.000], ["M9", 23.540, 373.000], ["M9", 23.540, 377.000], ["M9", 23.540, 381.000], ["M9", 18.140, 369.000], ["M9", 18.140, 373.000], ["M9", 18.140, 377.000], ["M9", 18.140, 381.000], ["M9", 28.940, 419.000], ["M9", 28.940, 423.000], ["M9", 28.940, 427.000], ["M9", 28.940, 431.000], ["M9", 23.540, 419.000], ["M9", 23.540, 423.000], ["M9", 23.540, 427.000], ["M9", 23.540, 431.000], ["M9", 18.140, 419.000], ["M9", 18.140, 423.000], ["M9", 18.140, 427.000], ["M9", 18.140, 431.000], ["M9", 28.940, 469.000], ["M9", 28.940, 473.000], ["M9", 28.940, 477.000], ["M9", 28.940, 481.000], ["M9", 23.540, 469.000], ["M9", 23.540, 473.000], ["M9", 23.540, 477.000], ["M9", 23.540, 481.000], ["M9", 18.140, 469.000], ["M9", 18.140, 473.000], ["M9", 18.140, 477.000], ["M9", 18.140, 481.000], ["M9", 28.940, 519.000], ["M9", 28.940, 523.000], ["M9", 28.940, 527.000], ["M9", 28.940, 531.000], ["M9", 23.540, 519.000], ["M9", 23.540, 523.000], ["M9", 23.540, 527.000], ["M9", 23.540, 531.000], ["M9", 18.140, 519.000], ["M9", 18.140, 523.000], ["M9", 18.140, 527.000], ["M9", 18.140, 531.000], ["M9", 82.940, 19.000], ["M9", 82.940, 23.000], ["M9", 82.940, 27.000], ["M9", 82.940, 31.000], ["M9", 77.540, 19.000], ["M9", 77.540, 23.000], ["M9", 77.540, 27.000], ["M9", 77.540, 31.000], ["M9", 72.140, 19.000], ["M9", 72.140, 23.000], ["M9", 72.140, 27.000], ["M9", 72.140, 31.000], ["M9", 66.740, 19.000], ["M9", 66.740, 23.000], ["M9", 66.740, 27.000], ["M9", 66.740, 31.000], ["M9", 82.940, 69.000], ["M9", 82.940, 73.000], ["M9", 82.940, 77.000], ["M9", 82.940, 81.000], ["M9", 77.540, 69.000], ["M9", 77.540, 73.000], ["M9", 77.540, 77.000], ["M9", 77.540, 81.000], ["M9", 72.140, 69.000], ["M9", 72.140, 73.000], ["M9", 72.140, 77.000], ["M9", 72.140, 81.000], ["M9", 66.740, 69.000], ["M9", 66.740, 73.000], ["M9", 66.740, 77.000], ["M9", 66.740, 81.000], ["M9", 82.940, 119.000], ["M9", 82.940, 123.000], ["M9", 82.940, 127.000], ["M9", 82.940, 131.000], ["M9", 77.540, 119.000], ["M9", 77.540, 123.000], ["M9", 77.540, 127.000], ["M9", 77.540, 131.000], ["M9", 72.140, 119.000], ["M9", 72.140, 123.000], ["M9", 72.140, 127.000], ["M9", 72.140, 131.000], ["M9", 66.740, 119.000], ["M9", 66.740, 123.000], ["M9", 66.740, 127.000], ["M9", 66.740, 131.000], ["M9", 82.940, 169.000], ["M9", 82.940, 173.000], ["M9", 82.940, 177.000], ["M9", 82.940, 181.000], ["M9", 77.540, 169.000], ["M9", 77.540, 173.000], ["M9", 77.540, 177.000], ["M9", 77.540, 181.000], ["M9", 72.140, 169.000], ["M9", 72.140, 173.000], ["M9", 72.140, 177.000], ["M9", 72.140, 181.000], ["M9", 66.740, 169.000], ["M9", 66.740, 173.000], ["M9", 66.740, 177.000], ["M9", 66.740, 181.000], ["M9", 82.940, 219.000], ["M9", 82.940, 223.000], ["M9", 82.940, 227.000], ["M9", 82.940, 231.000], ["M9", 77.540, 219.000], ["M9", 77.540, 223.000], ["M9", 77.540, 227.000], ["M9", 77.540, 231.000], ["M9", 72.140, 219.000], ["M9", 72.140, 223.000], ["M9", 72.140, 227.000], ["M9", 72.140, 231.000], ["M9", 66.740, 219.000], ["M9", 66.740, 223.000], ["M9", 66.740, 227.000], ["M9", 66.740, 231.000], ["M9", 82.940, 269.000], ["M9", 82.940, 273.000], ["M9", 82.940, 277.000], ["M9", 82.940, 281.000], ["M9", 77.540, 269.000], ["M9", 77.540, 273.000], ["M9", 77.540, 277.000], ["M9", 77.540, 281.000], ["M9", 72.140, 269.000], ["M9", 72.140, 273.000], ["M9", 72.140, 277.000], ["M9", 72.140, 281.000], ["M9", 66.740, 269.000], ["M9", 66.740, 273.000], ["M9", 66.740, 277.000], ["M9", 66.740, 281.000], ["M9", 82.940, 319.000], ["M9", 82.940, 323.000], ["M9", 82.940, 327.000], ["M9", 82.940, 331.000], ["M9", 77.540, 319.000], ["M9", 77.540, 323.000], ["M9", 77.540, 327.000], ["M9", 77.540, 331.000], ["M9", 72.140, 319.000], ["M9", 72.140, 323.000], ["M9", 72.140, 327.000], ["M9", 72.140, 331.000], ["M9", 66.740, 319.000], ["M9", 66.740, 323.000], ["M9", 66.740, 327.000], ["M9", 66.740, 331.000], ["M9", 82.940, 369.000], ["M9", 82.940, 373.000], ["M9", 82.940, 377.000], ["M9", 82.940, 381.000], ["M9", 77.540, 369.000], ["M9", 77.540, 373.000], ["M9", 77.540, 377.000], ["M9", 77.540, 381.000], ["M9", 72.140, 369.000], ["M9", 72.140, 373.000], ["M9", 72.140, 377.000], ["M9", 72.140, 381.000], ["M9", 66.740, 369.000], ["M9", 66.740, 373.000], ["M9", 66.740, 377.000], ["M9", 66.740, 381.000], ["M9", 82.940, 419.000], ["M9", 82.940, 423.000], ["M9", 82.940, 427.000], ["M9", 82.940, 431.000], ["M9", 77.540, 419.000], ["M9", 77.540, 423.000], ["M9", 77.540, 427.000], ["M9", 77.540, 431.000], ["M9", 72.140, 419.000], ["M9", 72.140, 423.000], ["M9", 72.140, 427.000], ["M9", 72.140, 431.000], ["M9", 66.740, 419.000], ["M9", 66.740, 423.000], ["M9", 66.740, 427.000], ["M9", 66.740, 431.000], ["M9", 82.940, 469.000], ["M9", 82.940, 473.000], ["M9", 82.940, 477.000], ["M9", 82.940, 481.000], ["M9", 77.540, 469.000], ["M9", 77.540, 473.000], ["M9", 77.540, 477.000], ["M9", 77.540, 481.000], ["M9", 72.140, 469.000], ["M9", 72.140, 473.000], ["M9", 72.140, 477.000], ["M9", 72.140, 481.000], ["M9", 66.740, 469.000], ["M9", 66.740, 473.000], ["M9", 66.740, 477.000], ["M9", 66.740, 481.000], ["M9", 82.940, 519.000], ["M9", 82.940, 523.000], ["M9", 82.940, 527.000], ["M9", 82.940, 531.000], ["M9", 77.540, 519.000], ["M9", 77.540, 523.000], ["M9", 77.540, 527.000], ["M9", 77.540, 531.000], ["M9", 72.140, 519.000], ["M9", 72.140, 523.000], ["M9", 72.140, 527.000], ["M9", 72.140, 531.000], ["M9", 66.740, 519.000], ["M9", 66.740, 523.000], ["M9", 66.740, 527.000], ["M9", 66.740, 531.000], ["M9", 131.540, 19.000], ["M9", 131.540, 23.000], ["M9", 131.540, 27.000], ["M9", 131.540, 31.000], ["M9", 126.140, 19.000], ["M9", 126.140, 23.000], ["M9", 126.140, 27.000], ["M9", 126.140, 31.000], ["M9", 120.740, 19.000], ["M9", 120.740, 23.000], ["M9", 120.740, 27.000], ["M9", 120.740, 31.000], ["M9", 131.540, 69.000], ["M9", 131.540, 73.000], ["M9", 131.540, 77.000], ["M9", 131.540, 81.000], ["M9", 126.140, 69.000], ["M9", 126.140, 73.000], ["M9", 126.140, 77.000], ["M9", 126.140, 81.000], ["M9", 120.740, 69.000], ["M9", 120.740, 73.000], ["M9", 120.740, 77.000], ["M9", 120.740, 81.000], ["M9", 131.540, 119.000], ["M9", 131.540, 123.000], ["M9", 131.540, 127.000], ["M9", 131.540, 131.000], ["M9", 126.140, 119.000], ["M9", 126.140, 123.000], ["M9", 126.140, 127.000], ["M9", 126.140, 131.000], ["M9", 120.740, 119.000], ["M9", 120.740, 123.000], ["M9", 120.740, 127.000], ["M9", 120.740, 131.000], ["M9", 131.540, 169.000], ["M9", 131.540, 173.000], ["M9", 131.540, 177.000], ["M9", 131.540, 181.000], ["M9", 126.140, 169.000], ["M9", 126.140, 173.000], ["M9", 126.140, 177.000], ["M9", 126.140, 181.000], ["M9", 120.740, 169.000], ["M9", 120.740, 173.000], ["M9", 120.740, 177.000], ["M9", 120.740, 181.000], ["M9", 131.540, 219.000], ["M9", 131.540, 223.000], ["M9", 131.540, 227.000], ["M9", 131.540, 231.000], ["M9", 126.140, 219.000], ["M9", 126.140, 223.000], ["M9", 126.140, 227.000], ["M9", 126.140, 231.000], ["M9", 120.740, 219.000], ["M9", 120.740, 223.000], ["M9", 120.740, 227.000], ["M9", 120.740, 231.000], ["M9", 131.540, 269.000], ["M9", 131.540, 273.000], ["M9", 131.540, 277.000], ["M9", 131.540, 281.000], ["M9", 126.140, 269.000], ["M9", 126.140, 273.000], ["M9", 126.140, 277.000], ["M9", 126.140, 281.000], ["M9", 120.740, 269.000], ["M9", 120.740, 273.000], ["M9", 120.740, 277.000], ["M9", 120.740, 281.000], ["M9", 131.540, 319.000], ["M9", 131.540, 323.000], ["M9", 131.540, 327.000], ["M9", 131.540, 331.000], ["M9", 126.140, 319.000], ["M9", 126.140, 323.000], ["M9", 126.140, 327.000], ["M9", 126.140, 331.000], ["M9", 120.740, 319.000], ["M9", 120.740, 323.000], ["M9", 120.740, 327.000], ["M9", 120.740, 331.000], ["M9", 131.540, 369.000], ["M9", 131.540, 373.000], ["M9", 131.540, 377.000], ["M9", 131.540, 381.000], ["M9", 126.140, 369.000], ["M9", 126.140, 373.000], ["M9", 126.140, 377.000], ["M9", 126.140, 381.000], ["M9", 120.740, 369.000], ["M9", 120.740, 373.000], ["M9", 120.740, 377.000], ["M9", 120.740, 381.000], ["M9", 131.540, 419.000], ["M9", 131.540, 423.000], ["M9", 131.540, 427.000], ["M9", 131.540, 431.000], ["M9", 126.140, 419.000], ["M9", 126.140, 423.000], ["M9", 126.140, 427.000], ["M9", 126.140, 431.000], ["M9", 120.740, 419.000], ["M9", 120.740, 423.000], ["M9", 120.740, 427.000], ["M9", 120.740, 431.000], ["M9", 131.540, 469.000], ["M9", 131.540, 473.000], ["M9", 131.540, 477.000], ["M9", 131.540, 481.000], ["M9", 126.140, 469.000], ["M9", 126.140, 473.000], ["M9", 126.140, 477.000], ["M9", 126.140, 481.000], ["M9", 120.740, 469.000], ["M9", 120.740, 473.000], ["M9", 120.740, 477.000], ["M9", 120.740, 481.000], ["M9", 131.540, 519.000], ["M9", 131.540, 523.000], ["M9", 131.540, 527.000], ["M9", 131.540, 531.000], ["M9", 126.140, 519.000], ["M9", 126.140, 523.000], ["M9", 126.140, 527.000], ["M9", 126.140, 531.000], ["M9", 120.740, 519.000], ["M9", 120.740, 523.000], ["M9", 120.740, 527.000], ["M9", 120.740, 531.000]]
# VSS: 30 bumps, 400 points
sources.VSS = [["M9", 53.940, 44.000], ["M9", 53.940, 48.000], ["M9", 53.940, 52.000], ["M9", 53.940, 56.000], ["M9", 48.540, 44.000], ["M9", 48.540, 48.000], ["M9", 48.540, 52.000], ["M9", 48.540, 56.000], ["M9", 43.140, 44.000], ["M9", 43.140, 48.000], ["M9", 43.140, 52.000], ["M9", 43.140, 56.000], ["M9", 53.940, 94.000], ["M9", 53.940, 98.000], ["M9", 53.940, 102.000], ["M9", 53.940, 106.000], ["M9", 48.540, 94.000], ["M9", 48.540, 98.000], ["M9", 48.540, 102.000], ["M9", 48.540, 106.000], ["M9", 43.140, 94.000], ["M9", 43.140, 98.000], ["M9", 43.140, 102.000], ["M9", 43.140, 106.000], ["M9", 53.940, 144.000], ["M9", 53.940, 148.000], ["M9", 53.940, 152.000], ["M9", 53.940, 156.000], ["M9", 48.540, 144.000], ["M9", 48.540, 148.000], ["M9", 48.540, 152.000], ["M9", 48.540, 156.000], ["M9", 43.140, 144.000], ["M9", 43.140, 148.000], ["M9", 43.140, 152.000], ["M9", 43.140, 156.000], ["M9", 53.940, 194.000], ["M9", 53.940, 198.000], ["M9", 53.940, 202.000], ["M9", 53.940, 206.000], ["M9", 48.540, 194.000], ["M9", 48.540, 198.000], ["M9", 48.540, 202.000], ["M9", 48.540, 206.000], ["M9", 43.140, 194.000], ["M9", 43.140, 198.000], ["M9", 43.140, 202.000], ["M9", 43.140, 206.000], ["M9", 53.940, 244.000], ["M9", 53.940, 248.000], ["M9", 53.940, 252.000], ["M9", 53.940, 256.000], ["M9", 48.540, 244.000], ["M9", 48.540, 248.000], ["M9", 48.540, 252.000], ["M9", 48.540, 256.000], ["M9", 43.140, 244.000], ["M9", 43.140, 248.000], ["M9", 43.140, 252.000], ["M9", 43.140, 256.000], ["M9", 53.940, 294.000], ["M9", 53.940, 298.000], ["M9", 53.940, 302.000], ["M9", 53.940, 306.000], ["M9", 48.540, 294.000], ["M9", 48.540, 298.000], ["M9", 48.540, 302.000], ["M9", 48.540, 306.000], ["M9", 43.140, 294.000], ["M9", 43.140, 298.000], ["M9", 43.140, 302.000], ["M9", 43.140, 306.000], ["M9", 53.940, 344.000], ["M9", 53.940, 348.000], ["M9", 53.940, 352.000], ["M9", 53.940, 356.000], ["M9", 48.540, 344.000], ["M9", 48.540, 348.000], ["M9", 48.540, 352.000], ["M9", 48.540, 356.000], ["M9", 43.140, 344.000], ["M9", 43.140, 348.000], ["M9", 43.140, 352.000], ["M9", 43.140, 356.000], ["M9", 53.940, 394.000], ["M9", 53.940, 398.000], ["M9", 53.940, 402.000], ["M9", 53.940, 406.000], ["M9", 48.540, 394.000], ["M9", 48.540, 398.000], ["M9", 48.540, 402.000], ["M9", 48.540, 406.000], ["M9", 43.140, 394.000], ["M9", 43.140, 398.000], ["M9", 43.140, 402.000], ["M9", 43.140, 406.000], ["M9", 53.940, 444.000], ["M9", 53.940, 448.000], ["M9", 53.940, 452.000], ["M9", 53.940, 456.000], ["M9", 48.540, 444.000], ["M9", 48.540, 448.000], ["M9", 48.540, 452.000], ["M9", 48.540, 456.000], ["M9", 43.140, 444.000], ["M9", 43.140, 448.000], ["M9", 43.140, 452.000], ["M9", 43.140, 456.000], ["M9", 53.940, 494.000], ["M9", 53.940, 498.000], ["M9", 53.940, 502.000], ["M9", 53.940, 506.000], ["M9", 48.540, 494.000], ["M9", 48.540, 498.000], ["M9", 48.540, 502.000], ["M9", 48.540, 506.000], ["M9", 43.140, 494.000], ["M9", 43.140, 498.000], ["M9", 43.140, 502.000], ["M9", 43.140, 506.000], ["M9", 107.940, 44.000], ["M9", 107.940, 48.000], ["M9", 107.940, 52.000], ["M9", 107.940, 56.000], ["M9", 102.540, 44.000], ["M9", 102.540, 48.000], ["M9", 102.540, 52.000], ["M9", 102.540, 56.000], ["M9", 97.140, 44.000], ["M9", 97.140, 48.000], ["M9", 97.140, 52.000], ["M9", 97.140, 56.000], ["M9", 91.740, 44.000], ["M9", 91.740, 48.000], ["M9", 91.740, 52.000], ["M9", 91.740, 56.000], ["M9", 107.940, 94.000], ["M9", 107.940, 98.000], ["M9", 107.940, 102.000], ["M9", 107.940, 106.000], ["M9", 102.540, 94.000], ["M9", 102.540, 98.000], ["M9", 102.540, 102.000], ["M9", 102.540, 106.000], ["M9", 97.140, 94.000], ["M9", 97.140, 98.000], ["M9", 97.140, 102.000], ["M9", 97.140, 106.000], ["M9", 91.740, 94.000], ["M9", 91.740, 98.000], ["M9", 91.740, 102.000], ["M9", 91.740, 106.000], ["M9", 107.940, 144.000], ["M9", 107.940, 148.000], ["M9", 107.940, 152.000], ["M9", 107.940, 156.000], ["M9", 102.540, 144.000], ["M9", 102.540, 148.000], ["M9", 102.540, 152.000], ["M9", 102.540, 156.000], ["M9", 97.140, 144.000], ["M9", 97.140, 148.000], ["M9", 97.140, 152.000], ["M9", 97.140, 156.000], ["M9", 91.740, 144.000], ["M9", 91.740, 148.000], ["M9", 91.740, 152.000], ["M9", 91.740, 156.000], ["M9", 107.940, 194.000], ["M9", 107.940, 198.000], ["M9", 107.940, 202.000], ["M9", 107.940, 206.000], ["M9", 102.540, 194.000], ["M9", 102.540, 198.000], ["M9", 102.540, 202.000], ["M9", 102.540, 206.000], ["M9", 97.140, 194.000], ["M9", 97.140, 198.000], ["M9", 97.140, 202.000], ["M9", 97.140, 206.000], ["M9", 91.740, 194.000], ["M9", 91.740, 198.000], ["M9", 91.740, 202.000], ["M9", 91.740, 206.000], ["M9", 107.940, 244.000], ["M9", 107.940, 248.000], ["M9", 107.940, 252.000], ["M9", 107.940, 256.000], ["M9", 102.540, 244.000], ["M9", 102.540, 248.000], ["M9", 102.540, 252.000], ["M9", 102.540, 256.000], ["M9", 97.140, 244.000], ["M9", 97.140, 248.000], ["M9", 97.140, 252.000], ["M9", 97.140, 256.000], ["M9", 91.740, 244.000], ["M9", 91.740, 248.000], ["M9", 91.740, 252.000], ["M9", 91.740, 256.000], ["M9", 107.940, 294.000], ["M9", 107.940, 298.000], ["M9", 107.940, 302.000], ["M9", 107.940, 306.000], ["M9", 102.540, 294.000], ["M9", 102.540, 298.000], ["M9", 102.540, 302.000], ["M9", 102.540, 306.000], ["M9", 97.140, 294.000], ["M9", 97.140, 298.000], ["M9", 97.140, 302.000], ["M9", 97.140, 306.000], ["M9", 91.740, 294.000], ["M9", 91.740, 298.000], ["M9", 91.740, 302.000], ["M9", 91.740, 306.000], ["M9", 107.940, 344.000], ["M9", 107.940, 348.000], ["M9", 107.940, 352.000], ["M9", 107.940, 356.000], ["M9", 102.540, 344.000], ["M9", 102.540, 348.000], ["M9", 102.540, 352.000], ["M9", 102.540, 356.000], ["M9", 97.140, 344.000], ["M9", 97.140, 348.000], ["M9", 97.140, 352.000], ["M9", 97.140, 356.000], ["M9", 91.740, 344.000], ["M9", 91.740, 348.000], ["M9", 91.740, 352.000], ["M9", 91.740, 356.000], ["M9", 107.940, 394.000], ["M9", 107.940, 398.000], ["M9", 107.940, 402.000], ["M9", 107.940, 406.000], ["M9", 102.540, 394.000], ["M9", 102.540, 398.000], ["M9", 102.540, 402.000], ["M9", 102.540, 406.000], ["M9", 97.140, 394.000], ["M9", 97.140, 398.000], ["M9", 97.140, 402.000], ["M9", 97.140, 406.000], ["M9", 91.740, 394.000], ["M9", 91.740, 398.000], ["M9", 91.740, 402.000], ["M9", 91.740, 406.000], ["M9", 107.940, 444.000], ["M9", 107.940, 448.000], ["M9", 107.940, 452.000], ["M9", 107.940, 456.000], ["M9", 102.540, 444.000], ["M9", 102.540, 448.000], ["M9", 102.540, 452.000], ["M9", 102.540, 456.000], ["M9", 97.140, 444.000], ["M9", 97.140, 448.000], ["M9", 97.140, 452.000], ["M9", 97.140, 456.000], ["M9", 91.740, 444.000], ["M9", 91.740, 448.000], ["M9", 91.740, 452.000], ["M9", 91.740, 456.000], ["M9", 107.940, 494.000], ["M9", 107.940, 498.000], ["M9", 107.940, 502.000], ["M9", 107.940, 506.000], ["M9", 102.540, 494.000], ["M9", 102.540, 498.000], ["M9", 102.540, 502.000], ["M9", 102.540, 506.000], ["M9", 97.140, 494.000], ["M9", 97.140, 498.000], ["M9", 97.140, 502.000], ["M9", 97.140, 506.000], ["M9", 91.740, 494.000], ["M9", 91.740, 498.000], ["M9", 91.740, 502.000], ["M9", 91.740, 506.000], ["M9", 156.540, 44.000], ["M9", 156.540, 48.000], ["M9", 156.540, 52.000], ["M9", 156.540, 56.000], ["M9", 151.140, 44.000], ["M9", 151.140, 48.000], ["M9", 151.140, 52.000], ["M9", 151.140, 56.000], ["M9", 145.740, 44.000], ["M9", 145.740, 48.000], ["M9", 145.740, 52.000], ["M9", 145.740, 56.000], ["M9", 156.540, 94.000], ["M9", 156.540, 98.000], ["M9", 156.540, 102.000], ["M9", 156.540, 106.000], ["M9", 151.140, 94.000], ["M9", 151.140, 98.000], ["M9", 151.140, 102.000], ["M9", 151.140, 106.000], ["M9", 145.740, 94.000], ["M9", 145.740, 98.000], ["M9", 145.740, 102.000], ["M9", 145.740, 106.000], ["M9", 156.540, 144.000], ["M9", 156.540, 148.000], ["M9", 156.540, 152.000], ["M9", 156.540, 156.000], ["M9", 151.140, 144.000], ["M9", 151.140, 148.000], ["M9", 151.140, 152.000], ["M9", 151.140, 156.000], ["M9", 145.740, 144.000], ["M9", 145.740, 148.000], ["M9", 145.740, 152.000], ["M9", 145.740, 156.000], ["M9", 156.540, 194.000], ["M9", 156.540, 198.000], ["M9", 156.540, 202.000], ["M9", 156.540, 206.000], ["M9", 151.140, 194.000], ["M9", 151.140, 198.000], ["M9", 151.140, 202.000], ["M9", 151.140, 206.000], ["M9", 145.740, 194.000], ["M9", 145.740, 198.000], ["M9", 145.740, 202.000], ["M9", 145.740, 206.000], ["M9", 156.540, 244.000], ["M9", 156.540, 248.000], ["M9", 156.540, 252.000], ["M9", 156.540, 256.000], ["M9", 151.140, 244.000], ["M9", 151.140, 248.000], ["M9", 151.140, 252.000], ["M9", 151.140, 256.000], ["M9", 145.740, 244.000], ["M9", 145.740, 248.000], ["M9", 145.740, 252.000], ["M9", 145.740, 256.000], ["M9", 156.540, 294.000], ["M9", 156.540, 298.000], ["M9", 156.540, 302.000], ["M9", 156.540, 306.000], ["M9", 151.140, 294.000], ["M9", 151.140, 298.000], ["M9", 151.140, 302.000], ["M9", 151.140, 306.000], ["M9", 145.740, 294.000], ["M9", 145.740, 298.000], ["M9", 145.740, 302.000], ["M9", 145.740, 306.000], ["M9", 156.540, 344.000], ["M9", 156.540, 348.000], ["M9", 156.540, 352.000], ["M9", 156.540, 356.000], ["M9", 151.140, 344.000], ["M9", 151.140, 348.000], ["M9", 151.140, 352.000], ["M9", 151.140, 356.000], ["M9", 145.740, 344.000], ["M9", 145.740, 348.000], ["M9", 145.740, 352.000], ["M9", 145.740, 356.000], ["M9", 156.540, 394.000], ["M9", 156.540, 398.000], ["M9", 156.540, 402.000], ["M9", 156.540, 406.000], ["M9", 151.140, 394.000], ["M9", 151.140, 398.000], ["M9", 151.140, 402.000], ["M9", 151.140, 406.000], ["M9", 145.740, 394.000], ["M9", 145.740, 398.000], ["M9", 145.740, 402.000], ["M9", 145.740, 406.000], ["M9", 156.540, 444.000], ["M9", 156.540, 448.000], ["M9", 156.540, 452.000], ["M9", 156.540, 456.000], ["M9", 151.140, 444.000], ["M9", 151.140, 448.000], ["M9", 151.140, 452.000], ["M9", 151.140, 456.000], ["M9", 145.740, 444.000], ["M9", 145.740, 448.000], ["M9", 145.740, 452.000], ["M9", 145.740, 456.000], ["M9", 156.540, 494.000], ["M9", 156.540, 498.000], ["M9", 156.540, 502.000], ["M9", 156.540, 506.000], ["M9", 151.140, 494.000], ["M9", 151.140, 498.000], ["M9", 151.140, 502.000], ["M9", 151.140, 506.000], ["M9", 145.740, 494.000], ["M9", 145.740, 498.000], ["M9", 145.740, 502.000], ["M9", 145.740, 506.000]]
