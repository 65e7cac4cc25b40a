include = "signoff/qdec.limits.toml"
design = "designs/qdec.json"
patience = 4

# The tile's views and GDS, from the tile's own build (the ECO'd tile of record) unless given with -D tile=FOLDER, and the
# top's routed database after its fourth ECO round (eco4), which is the one signed off, unless
# given with -D top=base (the flow's route) or another round (eco, eco2, eco3)
[vars]
tile = "build/tile/results/asap7/qdec_tile/eco"
# the tile's complete sign-off run, as make signoff writes it, unless given with -D tile_report=FILE
tile_report = "build/signoff/qdec_tile/report.json"
top = "eco4"

[files]
synth = "build/top/results/asap7/qdec/base/1_2_yosys.v"
odb = "build/top/results/asap7/qdec/$top/6_final.odb"
gds = "build/top/results/asap7/qdec/$top/6_final.gds"

# Bump feed points on the M9 straps, written by scripts/bump_sources.py from the floorplan
[power]
sources.VDD = [["M9", 6.160, 15.600], ["M9", 6.160, 21.600], ["M9", 6.160, 27.600], ["M9", 6.160, 58.800], ["M9", 6.160, 64.800], ["M9", 6.160, 70.800], ["M9", 6.160, 102.000], ["M9", 6.160, 108.000], ["M9", 6.160, 114.000], ["M9", 6.160, 145.200], ["M9", 6.160, 151.200], ["M9", 6.160, 157.200], ["M9", 6.160, 188.400], ["M9", 6.160, 194.400], ["M9", 6.160, 200.400], ["M9", 6.160, 231.600], ["M9", 6.160, 237.600], ["M9", 6.160, 243.600], ["M9", 6.160, 274.800], ["M9", 6.160, 280.800], ["M9", 6.160, 286.800], ["M9", 49.360, 15.600], ["M9", 49.360, 21.600], ["M9", 49.360, 27.600], ["M9", 49.360, 58.800], ["M9", 49.360, 64.800], ["M9", 49.360, 70.800], ["M9", 49.360, 102.000], ["M9", 49.360, 108.000], ["M9", 49.360, 114.000], ["M9", 49.360, 145.200], ["M9", 49.360, 151.200], ["M9", 49.360, 157.200], ["M9", 49.360, 188.400], ["M9", 49.360, 194.400], ["M9", 49.360, 200.400], ["M9", 49.360, 231.600], ["M9", 49.360, 237.600], ["M9", 49.360, 243.600], ["M9", 49.360, 274.800], ["M9", 49.360, 280.800], ["M9", 49.360, 286.800], ["M9", 92.560, 15.600], ["M9", 92.560, 21.600], ["M9", 92.560, 27.600], ["M9", 92.560, 58.800], ["M9", 92.560, 64.800], ["M9", 92.560, 70.800], ["M9", 92.560, 102.000], ["M9", 92.560, 108.000], ["M9", 92.560, 114.000], ["M9", 92.560, 145.200], ["M9", 92.560, 151.200], ["M9", 92.560, 157.200], ["M9", 92.560, 188.400], ["M9", 92.560, 194.400], ["M9", 92.560, 200.400], ["M9", 92.560, 231.600], ["M9", 92.560, 237.600], ["M9", 92.560, 243.600], ["M9", 92.560, 274.800], ["M9", 92.560, 280.800], ["M9", 92.560, 286.800], ["M9", 135.760, 15.600], ["M9", 135.760, 21.600], ["M9", 135.760, 27.600], ["M9", 135.760, 58.800], ["M9", 135.760, 64.800], ["M9", 135.760, 70.800], ["M9", 135.760, 102.000], ["M9", 135.760, 108.000], ["M9", 135.760, 114.000], ["M9", 135.760, 145.200], ["M9", 135.760, 151.200], ["M9", 135.760, 157.200], ["M9", 135.760, 188.400], ["M9", 135.760, 194.400], ["M9", 135.760, 200.400], ["M9", 135.760, 231.600], ["M9", 135.760, 237.600], ["M9", 135.760, 243.600], ["M9", 135.760, 274.800], ["M9", 135.760, 280.800], ["M9", 135.760, 286.800], ["M9", 178.960, 15.600], ["M9", 178.960, 21.600], ["M9", 178.960, 27.600], ["M9", 178.960, 58.800], ["M9", 178.960, 64.800], ["M9", 178.960, 70.800], ["M9", 178.960, 102.000], ["M9", 178.960, 108.000], ["M9", 178.960, 114.000], ["M9", 178.960, 145.200], ["M9", 178.960, 151.200], ["M9", 178.960, 157.200], ["M9", 178.960, 188.400], ["M9", 178.960, 194.400], ["M9", 178.960, 200.400], ["M9", 178.960, 231.600], ["M9", 178.960, 237.600], ["M9", 178.960, 243.600], ["M9", 178.960, 274.800], ["M9", 178.960, 280.800], ["M9", 178.960, 286.800], ["M9", 222.160, 15.600], ["M9", 222.160, 21.600], ["M9", 222.160, 27.600], ["M9", 222.160, 58.800], ["M9", 222.160, 64.800], ["M9", 222.160, 70.800], ["M9", 222.160, 102.000], ["M9", 222.160, 108.000], ["M9", 222.160, 114.000], ["M9", 222.160, 145.200], ["M9", 222.160, 151.200], ["M9", 222.160, 157.200], ["M9", 222.160, 188.400], ["M9", 222.160, 194.400], ["M9", 222.160, 200.400], ["M9", 222.160, 231.600], ["M9", 222.160, 237.600], ["M9", 222.160, 243.600], ["M9", 222.160, 274.800], ["M9", 222.160, 280.800], ["M9", 222.160, 286.800], ["M9", 265.360, 15.600], ["M9", 265.360, 21.600], ["M9", 265.360, 27.600], ["M9", 265.360, 58.800], ["M9", 265.360, 64.800], ["M9", 265.360, 70.800], ["M9", 265.360, 102.000], ["M9", 265.360, 108.000], ["M9", 265.360, 114.000], ["M9", 265.360, 145.200], ["M9", 265.360, 151.200], ["M9", 265.360, 157.200], ["M9", 265.360, 188.400], ["M9", 265.360, 194.400], ["M9", 265.360, 200.400], ["M9", 265.360, 231.600], ["M9", 265.360, 237.600], ["M9", 265.360, 243.600], ["M9", 265.360, 274.800], ["M9", 265.360, 280.800], ["M9", 265.360, 286.800], ["M9", 308.560, 15.600], ["M9", 308.560, 21.600], ["M9", 308.560, 27.600], ["M9", 308.560, 58.800], ["M9", 308.560, 64.800], ["M9", 308.560, 70.800], ["M9", 308.560, 102.000], ["M9", 308.560, 108.000], ["M9", 308.560, 114.000], ["M9", 308.560, 145.200], ["M9", 308.560, 151.200], ["M9", 308.560, 157.200], ["M9", 308.560, 188.400], ["M9", 308.560, 194.400], ["M9", 308.560, 200.400], ["M9", 308.560, 231.600], ["M9", 308.560, 237.600], ["M9", 308.560, 243.600], ["M9", 308.560, 274.800], ["M9", 308.560, 280.800], ["M9", 308.560, 286.800], ["M9", 351.760, 15.600], ["M9", 351.760, 21.600], ["M9", 351.760, 27.600], ["M9", 351.760, 58.800], ["M9", 351.760, 64.800], ["M9", 351.760, 70.800], ["M9", 351.760, 102.000], ["M9", 351.760, 108.000], ["M9", 351.760, 114.000], ["M9", 351.760, 145.200], ["M9", 351.760, 151.200], ["M9", 351.760, 157.200], ["M9", 351.760, 188.400], ["M9", 351.760, 194.400], ["M9", 351.760, 200.400], ["M9", 351.760, 231.600], ["M9", 351.760, 237.600], ["M9", 351.760, 243.600], ["M9", 351.760, 274.800], ["M9", 351.760, 280.800], ["M9", 351.760, 286.800], ["M9", 394.960, 15.600], ["M9", 394.960, 21.600], ["M9", 394.960, 27.600], ["M9", 394.960, 58.800], ["M9", 394.960, 64.800], ["M9", 394.960, 70.800], ["M9", 394.960, 102.000], ["M9", 394.960, 108.000], ["M9", 394.960, 114.000], ["M9", 394.960, 145.200], ["M9", 394.960, 151.200], ["M9", 394.960, 157.200], ["M9", 394.960, 188.400], ["M9", 394.960, 194.400], ["M9", 394.960, 200.400], ["M9", 394.960, 231.600], ["M9", 394.960, 237.600], ["M9", 394.960, 243.600], ["M9", 394.960, 274.800], ["M9", 394.960, 280.800], ["M9", 394.960, 286.800], ["M9", 438.160, 15.600], ["M9", 438.160, 21.600], ["M9", 438.160, 27.600], ["M9", 438.160, 58.800], ["M9", 438.160, 64.800], ["M9", 438.160, 70.800], ["M9", 438.160, 102.000], ["M9", 438.160, 108.000], ["M9", 438.160, 114.000], ["M9", 438.160, 145.200], ["M9", 438.160, 151.200], ["M9", 438.160, 157.200], ["M9", 438.160, 188.400], ["M9", 438.160, 194.400], ["M9", 438.160, 200.400], ["M9", 438.160, 231.600], ["M9", 438.160, 237.600], ["M9", 438.160, 243.600], ["M9", 438.160, 274.800], ["M9", 438.160, 280.800], ["M9", 438.160, 286.800], ["M9", 481.360, 15.600], ["M9", 481.360, 21.600], ["M9", 481.360, 27.600], ["M9", 481.360, 58.800], ["M9", 481.360, 64.800], ["M9", 481.360, 70.800], ["M9", 481.360, 102.000], ["M9", 481.360, 108.000], ["M9", 481.360, 114.000], ["M9", 481.360, 145.200], ["M9", 481.360, 151.200], ["M9", 481.360, 157.200], ["M9", 481.360, 188.400], ["M9", 481.360, 194.400], ["M9", 481.360, 200.400], ["M9", 481.360, 231.600], ["M9", 481.360, 237.600], ["M9", 481.360, 243.600], ["M9", 481.360, 274.800], ["M9", 481.360, 280.800], ["M9", 481.360, 286.800], ["M9", 524.560, 15.600], ["M9", 524.560, 21.600], ["M9", 524.560, 27.600], ["M9", 524.560, 58.800], ["M9", 524.560, 64.800], ["M9", 524.560, 70.800], ["M9", 524.560, 102.000], ["M9", 524.560, 108.000], ["M9", 524.560, 114.000], ["M9", 524.560, 145.200], ["M9", 524.560, 151.200], ["M9", 524.560, 157.200], ["M9", 524.560, 188.400], ["M9", 524.560, 194.400], ["M9", 524.560, 200.400], ["M9", 524.560, 231.600], ["M9", 524.560, 237.600], ["M9", 524.560, 243.600], ["M9", 524.560, 274.800], ["M9", 524.560, 280.800], ["M9", 524.560, 286.800], ["M9", 567.760, 15.600], ["M9", 567.760, 21.600], ["M9", 567.760, 27.600], ["M9", 567.760, 58.800], ["M9", 567.760, 64.800], ["M9", 567.760, 70.800], ["M9", 567.760, 102.000], ["M9", 567.760, 108.000], ["M9", 567.760, 114.000], ["M9", 567.760, 145.200], ["M9", 567.760, 151.200], ["M9", 567.760, 157.200], ["M9", 567.760, 188.400], ["M9", 567.760, 194.400], ["M9", 567.760, 200.400], ["M9", 567.760, 231.600], ["M9", 567.760, 237.600], ["M9", 567.760, 243.600], ["M9", 567.760, 274.800], ["M9", 567.760, 280.800], ["M9", 567.760, 286.800], ["M9", 610.960, 15.600], ["M9", 610.960, 21.600], ["M9", 610.960, 27.600], ["M9", 610.960, 58.800], ["M9", 610.960, 64.800], ["M9", 610.960, 70.800], ["M9", 610.960, 102.000], ["M9", 610.960, 108.000], ["M9", 610.960, 114.000], ["M9", 610.960, 145.200], ["M9", 610.960, 151.200], ["M9", 610.960, 157.200], ["M9", 610.960, 188.400], ["M9", 610.960, 194.400], ["M9", 610.960, 200.400], ["M9", 610.960, 231.600], ["M9", 610.960, 237.600], ["M9", 610.960, 243.600], ["M9", 610.960, 274.800], ["M9", 610.960, 280.800], ["M9", 610.960, 286.800], ["M9", 654.160, 15.600], ["M9", 654.160, 21.600], ["M9", 654.160, 27.600], ["M9", 654.160, 58.800], ["M9", 654.160, 64.800], ["M9", 654.160, 70.800], ["M9", 654.160, 102.000], ["M9", 654.160, 108.000], ["M9", 654.160, 114.000], ["M9", 654.160, 145.200], ["M9", 654.160, 151.200], ["M9", 654.160, 157.200], ["M9", 654.160, 188.400], ["M9", 654.160, 194.400], ["M9", 654.160, 200.400], ["M9", 654.160, 231.600], ["M9", 654.160, 237.600], ["M9", 654.160, 243.600], ["M9", 654.160, 274.800], ["M9", 654.160, 280.800], ["M9", 654.160, 286.800]]
sources.VSS = [["M9", 25.760, 37.200], ["M9", 25.760, 43.200], ["M9", 25.760, 49.200], ["M9", 25.760, 80.400], ["M9", 25.760, 86.400], ["M9", 25.760, 92.400], ["M9", 25.760, 123.600], ["M9", 25.760, 129.600], ["M9", 25.760, 135.600], ["M9", 25.760, 166.800], ["M9", 25.760, 172.800], ["M9", 25.760, 178.800], ["M9", 25.760, 210.000], ["M9", 25.760, 216.000], ["M9", 25.760, 222.000], ["M9", 25.760, 253.200], ["M9", 25.760, 259.200], ["M9", 25.760, 265.200], ["M9", 25.760, 296.400], ["M9", 25.760, 302.400], ["M9", 25.760, 308.400], ["M9", 68.960, 37.200], ["M9", 68.960, 43.200], ["M9", 68.960, 49.200], ["M9", 68.960, 80.400], ["M9", 68.960, 86.400], ["M9", 68.960, 92.400], ["M9", 68.960, 123.600], ["M9", 68.960, 129.600], ["M9", 68.960, 135.600], ["M9", 68.960, 166.800], ["M9", 68.960, 172.800], ["M9", 68.960, 178.800], ["M9", 68.960, 210.000], ["M9", 68.960, 216.000], ["M9", 68.960, 222.000], ["M9", 68.960, 253.200], ["M9", 68.960, 259.200], ["M9", 68.960, 265.200], ["M9", 68.960, 296.400], ["M9", 68.960, 302.400], ["M9", 68.960, 308.400], ["M9", 112.160, 37.200], ["M9", 112.160, 43.200], ["M9", 112.160, 49.200], ["M9", 112.160, 80.400], ["M9", 112.160, 86.400], ["M9", 112.160, 92.400], ["M9", 112.160, 123.600], ["M9", 112.160, 129.600], ["M9", 112.160, 135.600], ["M9", 112.160, 166.800], ["M9", 112.160, 172.800], ["M9", 112.160, 178.800], ["M9", 112.160, 210.000], ["M9", 112.160, 216.000], ["M9", 112.160, 222.000], ["M9", 112.160, 253.200], ["M9", 112.160, 259.200], ["M9", 112.160, 265.200], ["M9", 112.160, 296.400], ["M9", 112.160, 302.400], ["M9", 112.160, 308.400], ["M9", 155.360, 37.200], ["M9", 155.360, 43.200], ["M9", 155.360, 49.200], ["M9", 155.360, 80.400], ["M9", 155.360, 86.400], ["M9", 155.360, 92.400], ["M9", 155.360, 123.600], ["M9", 155.360, 129.600], ["M9", 155.360, 135.600], ["M9", 155.360, 166.800], ["M9", 155.360, 172.800], ["M9", 155.360, 178.800], ["M9", 155.360, 210.000], ["M9", 155.360, 216.000], ["M9", 155.360, 222.000], ["M9", 155.360, 253.200], ["M9", 155.360, 259.200], ["M9", 155.360, 265.200], ["M9", 155.360, 296.400], ["M9", 155.360, 302.400], ["M9", 155.360, 308.400], ["M9", 198.560, 37.200], ["M9", 198.560, 43.200], ["M9", 198.560, 49.200], ["M9", 198.560, 80.400], ["M9", 198.560, 86.400], ["M9", 198.560, 92.400], ["M9", 198.560, 123.600], ["M9", 198.560, 129.600], ["M9", 198.560, 135.600], ["M9", 198.560, 166.800], ["M9", 198.560, 172.800], ["M9", 198.560, 178.800], ["M9", 198.560, 210.000], ["M9", 198.560, 216.000], ["M9", 198.560, 222.000], ["M9", 198.560, 253.200], ["M9", 198.560, 259.200], ["M9", 198.560, 265.200], ["M9", 198.560, 296.400], ["M9", 198.560, 302.400], ["M9", 198.560, 308.400], ["M9", 241.760, 37.200], ["M9", 241.760, 43.200], ["M9", 241.760, 49.200], ["M9", 241.760, 80.400], ["M9", 241.760, 86.400], ["M9", 241.760, 92.400], ["M9", 241.760, 123.600], ["M9", 241.760, 129.600], ["M9", 241.760, 135.600], ["M9", 241.760, 166.800], ["M9", 241.760, 172.800], ["M9", 241.760, 178.800], ["M9", 241.760, 210.000], ["M9", 241.760, 216.000], ["M9", 241.760, 222.000], ["M9", 241.760, 253.200], ["M9", 241.760, 259.200], ["M9", 241.760, 265.200], ["M9", 241.760, 296.400], ["M9", 241.760, 302.400], ["M9", 241.760, 308.400], ["M9", 284.960, 37.200], ["M9", 284.960, 43.200], ["M9", 284.960, 49.200], ["M9", 284.960, 80.400], ["M9", 284.960, 86.400], ["M9", 284.960, 92.400], ["M9", 284.960, 123.600], ["M9", 284.960, 129.600], ["M9", 284.960, 135.600], ["M9", 284.960, 166.800], ["M9", 284.960, 172.800], ["M9", 284.960, 178.800], ["M9", 284.960, 210.000], ["M9", 284.960, 216.000], ["M9", 284.960, 222.000], ["M9", 284.960, 253.200], ["M9", 284.960, 259.200], ["M9", 284.960, 265.200], ["M9", 284.960, 296.400], ["M9", 284.960, 302.400], ["M9", 284.960, 308.400], ["M9", 328.160, 37.200], ["M9", 328.160, 43.200], ["M9", 328.160, 49.200], ["M9", 328.160, 80.400], ["M9", 328.160, 86.400], ["M9", 328.160, 92.400], ["M9", 328.160, 123.600], ["M9", 328.160, 129.600], ["M9", 328.160, 135.600], ["M9", 328.160, 166.800], ["M9", 328.160, 172.800], ["M9", 328.160, 178.800], ["M9", 328.160, 210.000], ["M9", 328.160, 216.000], ["M9", 328.160, 222.000], ["M9", 328.160, 253.200], ["M9", 328.160, 259.200], ["M9", 328.160, 265.200], ["M9", 328.160, 296.400], ["M9", 328.160, 302.400], ["M9", 328.160, 308.400], ["M9", 371.360, 37.200], ["M9", 371.360, 43.200], ["M9", 371.360, 49.200], ["M9", 371.360, 80.400], ["M9", 371.360, 86.400], ["M9", 371.360, 92.400], ["M9", 371.360, 123.600], ["M9", 371.360, 129.600], ["M9", 371.360, 135.600], ["M9", 371.360, 166.800], ["M9", 371.360, 172.800], ["M9", 371.360, 178.800], ["M9", 371.360, 210.000], ["M9", 371.360, 216.000], ["M9", 371.360, 222.000], ["M9", 371.360, 253.200], ["M9", 371.360, 259.200], ["M9", 371.360, 265.200], ["M9", 371.360, 296.400], ["M9", 371.360, 302.400], ["M9", 371.360, 308.400], ["M9", 414.560, 37.200], ["M9", 414.560, 43.200], ["M9", 414.560, 49.200], ["M9", 414.560, 80.400], ["M9", 414.560, 86.400], ["M9", 414.560, 92.400], ["M9", 414.560, 123.600], ["M9", 414.560, 129.600], ["M9", 414.560, 135.600], ["M9", 414.560, 166.800], ["M9", 414.560, 172.800], ["M9", 414.560, 178.800], ["M9", 414.560, 210.000], ["M9", 414.560, 216.000], ["M9", 414.560, 222.000], ["M9", 414.560, 253.200], ["M9", 414.560, 259.200], ["M9", 414.560, 265.200], ["M9", 414.560, 296.400], ["M9", 414.560, 302.400], ["M9", 414.560, 308.400], ["M9", 457.760, 37.200], ["M9", 457.760, 43.200], ["M9", 457.760, 49.200], ["M9", 457.760, 80.400], ["M9", 457.760, 86.400], ["M9", 457.760, 92.400], ["M9", 457.760, 123.600], ["M9", 457.760, 129.600], ["M9", 457.760, 135.600], ["M9", 457.760, 166.800], ["M9", 457.760, 172.800], ["M9", 457.760, 178.800], ["M9", 457.760, 210.000], ["M9", 457.760, 216.000], ["M9", 457.760, 222.000], ["M9", 457.760, 253.200], ["M9", 457.760, 259.200], ["M9", 457.760, 265.200], ["M9", 457.760, 296.400], ["M9", 457.760, 302.400], ["M9", 457.760, 308.400], ["M9", 500.960, 37.200], ["M9", 500.960, 43.200], ["M9", 500.960, 49.200], ["M9", 500.960, 80.400], ["M9", 500.960, 86.400], ["M9", 500.960, 92.400], ["M9", 500.960, 123.600], ["M9", 500.960, 129.600], ["M9", 500.960, 135.600], ["M9", 500.960, 166.800], ["M9", 500.960, 172.800], ["M9", 500.960, 178.800], ["M9", 500.960, 210.000], ["M9", 500.960, 216.000], ["M9", 500.960, 222.000], ["M9", 500.960, 253.200], ["M9", 500.960, 259.200], ["M9", 500.960, 265.200], ["M9", 500.960, 296.400], ["M9", 500.960, 302.400], ["M9", 500.960, 308.400], ["M9", 544.160, 37.200], ["M9", 544.160, 43.200], ["M9", 544.160, 49.200], ["M9", 544.160, 80.400], ["M9", 544.160, 86.400], ["M9", 544.160, 92.400], ["M9", 544.160, 123.600], ["M9", 544.160, 129.600], ["M9", 544.160, 135.600], ["M9", 544.160, 166.800], ["M9", 544.160, 172.800], ["M9", 544.160, 178.800], ["M9", 544.160, 210.000], ["M9", 544.160, 216.000], ["M9", 544.160, 222.000], ["M9", 544.160, 253.200], ["M9", 544.160, 259.200], ["M9", 544.160, 265.200], ["M9", 544.160, 296.400], ["M9", 544.160, 302.400], ["M9", 544.160, 308.400], ["M9", 587.360, 37.200], ["M9", 587.360, 43.200], ["M9", 587.360, 49.200], ["M9", 587.360, 80.400], ["M9", 587.360, 86.400], ["M9", 587.360, 92.400], ["M9", 587.360, 123.600], ["M9", 587.360, 129.600], ["M9", 587.360, 135.600], ["M9", 587.360, 166.800], ["M9", 587.360, 172.800], ["M9", 587.360, 178.800], ["M9", 587.360, 210.000], ["M9", 587.360, 216.000], ["M9", 587.360, 222.000], ["M9", 587.360, 253.200], ["M9", 587.360, 259.200], ["M9", 587.360, 265.200], ["M9", 587.360, 296.400], ["M9", 587.360, 302.400], ["M9", 587.360, 308.400], ["M9", 630.560, 37.200], ["M9", 630.560, 43.200], ["M9", 630.560, 49.200], ["M9", 630.560, 80.400], ["M9", 630.560, 86.400], ["M9", 630.560, 92.400], ["M9", 630.560, 123.600], ["M9", 630.560, 129.600], ["M9", 630.560, 135.600], ["M9", 630.560, 166.800], ["M9", 630.560, 172.800], ["M9", 630.560, 178.800], ["M9", 630.560, 210.000], ["M9", 630.560, 216.000], ["M9", 630.560, 222.000], ["M9", 630.560, 253.200], ["M9", 630.560, 259.200], ["M9", 630.560, 265.200], ["M9", 630.560, 296.400], ["M9", 630.560, 302.400], ["M9", 630.560, 308.400]]

[[mode]]
name = "func"
sdc = ["constraints/qdec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdec.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "qdec_tile"
lef = "$tile/qdec_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/qdec_tile_slow.lib", typical = "$tile/qdec_tile_typ.lib", fast = "$tile/qdec_tile_fast.lib" }
report = "$tile_report"

[[inserted]]
hold = { scan_en = 0, "qdec_tile/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement, which joins each tile's first chain to the top's; with scan_en low the tile ignores its scan input"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "her_data[28]", "her_data[29]", "her_data[30]", "her_data[31]"]
reason = "the byte offset of a word-aligned APB address and the ignored top bits of a herald"

# Clock-domain crossings of the register bridge and the two reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.sync_stage1"]
reason = "the core reset is asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.sync_stage1"]
reason = "the APB reset is asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.core_reset_flag", "u_regs.u_apb_slave.request"]
reason = "the bridge's four-phase request and acknowledge levels and the core-reset flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb_slave.request_write", "u_regs.u_apb_slave.request_address", "u_regs.u_apb_slave.request_wdata"]
reason = "held in pclk registers while the request is high, and taken by the core once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
reason = "held in core registers while the acknowledge is high, and taken by the APB slave once the synchronized acknowledge is seen"

# Port budgets in shift mode, the same as in func (constraints/qdec.sdc)
[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "her_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cor_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan ports take 35% of the 10 ns shift period in every mode. In func the outputs of chains 0 to
# 7 keep only their hold check (constraints/qdec.sdc).
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
