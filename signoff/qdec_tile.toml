include = "signoff/qdec_tile.limits.toml"
design = "designs/qdec_tile.json"

# The tile of record is the ECO'd routed tile (variant eco); -D variant=base judges the routed
# tile before its ECO, whose extraction the ECO reads.
[vars]
variant = "eco"

[files]
synth = "build/tile/results/asap7/qdec_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/qdec_tile/$variant/6_final.odb"
gds = "build/tile/results/asap7/qdec_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdec_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdec_tile.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# Tile port budgets, derived in the implementation document (Tile ports). tile_id is tied at the
# top, so the top's side is 20% of the period, and scan_en's buffer tree keeps 65% at the tile;
# their entries come first. The three enables without a port register keep 45% of the period at
# the tile, every other port 35%.
[[timing.port]]
name = "tile_id*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tile_id*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SRAM power at 1 GHz for the drop analysis, the specification's figures
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 1.0

# The tile's ports carry whole words of the specification's formats, and the tile reads only
# the fields it uses: bits 28 to 16 of a remote response are the owner's defect, tree and
# correction bits, which no remote find or link reads; bits 15 to 12 of a sequencer argument
# are used by no command.
[[allow]]
what = "unread_input"
names = ["seq_arg[12]", "seq_arg[13]", "seq_arg[14]", "seq_arg[15]",
         "xrs_data[16]", "xrs_data[17]", "xrs_data[18]", "xrs_data[19]", "xrs_data[20]",
         "xrs_data[21]", "xrs_data[22]", "xrs_data[23]", "xrs_data[24]", "xrs_data[25]",
         "xrs_data[26]", "xrs_data[27]", "xrs_data[28]"]
reason = "fields of the port's word format that the tile does not use"
