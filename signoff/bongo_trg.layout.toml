# The top's layout and the checks that both speed grades share. Each grade's file includes it with that grade's limits.

# The layout's last stage.
[vars]
stage = "6_final"

[files]
synth = "build/synth/bongo_trg/bongo_trg.v"
def = "build/bongo_trg/$stage.def"
gds = "build/bongo_trg/$stage.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "trg_lane"
lef = "build/trg_lane/trg_lane.lef"
gds = "build/trg_lane/6_final.gds"
lib = { slow = "build/trg_lane/trg_lane_SS.lib", typical = "build/trg_lane/trg_lane_TT.lib", fast = "build/trg_lane/trg_lane_FF.lib" }
# The partition's run at the same speed grade, which each grade's file names: its power counts in the top's.
report = "build/signoff/$lane_run/report.json"

# POWER
# Feed points along each M9 strap of a bump's rail that lies under its 16 um pad, one strap width apart, as the grid
# stage writes them (power_sources.toml beside its database). Each rail has bumps on a staggered 50 um grid in two
# rows (Bongo-TRG top floorplan, section Bumps).
[power]
sources.VDD = [["M9", 19.000, 11.875], ["M9", 19.000, 13.875], ["M9", 19.000, 15.875], ["M9", 19.000, 17.875], ["M9", 19.000, 19.875], ["M9", 19.000, 21.875], ["M9", 19.000, 23.875], ["M9", 19.000, 25.875], ["M9", 13.000, 11.875], ["M9", 13.000, 13.875], ["M9", 13.000, 15.875], ["M9", 13.000, 17.875], ["M9", 13.000, 19.875], ["M9", 13.000, 21.875], ["M9", 13.000, 23.875], ["M9", 13.000, 25.875], ["M9", 7.000, 11.875], ["M9", 7.000, 13.875], ["M9", 7.000, 15.875], ["M9", 7.000, 17.875], ["M9", 7.000, 19.875], ["M9", 7.000, 21.875], ["M9", 7.000, 23.875], ["M9", 7.000, 25.875], ["M9", 67.000, 11.875], ["M9", 67.000, 13.875], ["M9", 67.000, 15.875], ["M9", 67.000, 17.875], ["M9", 67.000, 19.875], ["M9", 67.000, 21.875], ["M9", 67.000, 23.875], ["M9", 67.000, 25.875], ["M9", 61.000, 11.875], ["M9", 61.000, 13.875], ["M9", 61.000, 15.875], ["M9", 61.000, 17.875], ["M9", 61.000, 19.875], ["M9", 61.000, 21.875], ["M9", 61.000, 23.875], ["M9", 61.000, 25.875], ["M9", 115.000, 11.875], ["M9", 115.000, 13.875], ["M9", 115.000, 15.875], ["M9", 115.000, 17.875], ["M9", 115.000, 19.875], ["M9", 115.000, 21.875], ["M9", 115.000, 23.875], ["M9", 115.000, 25.875], ["M9", 109.000, 11.875], ["M9", 109.000, 13.875], ["M9", 109.000, 15.875], ["M9", 109.000, 17.875], ["M9", 109.000, 19.875], ["M9", 109.000, 21.875], ["M9", 109.000, 23.875], ["M9", 109.000, 25.875], ["M9", 169.000, 11.875], ["M9", 169.000, 13.875], ["M9", 169.000, 15.875], ["M9", 169.000, 17.875], ["M9", 169.000, 19.875], ["M9", 169.000, 21.875], ["M9", 169.000, 23.875], ["M9", 169.000, 25.875], ["M9", 163.000, 11.875], ["M9", 163.000, 13.875], ["M9", 163.000, 15.875], ["M9", 163.000, 17.875], ["M9", 163.000, 19.875], ["M9", 163.000, 21.875], ["M9", 163.000, 23.875], ["M9", 163.000, 25.875], ["M9", 157.000, 11.875], ["M9", 157.000, 13.875], ["M9", 157.000, 15.875], ["M9", 157.000, 17.875], ["M9", 157.000, 19.875], ["M9", 157.000, 21.875], ["M9", 157.000, 23.875], ["M9", 157.000, 25.875], ["M9", 217.000, 11.875], ["M9", 217.000, 13.875], ["M9", 217.000, 15.875], ["M9", 217.000, 17.875], ["M9", 217.000, 19.875], ["M9", 217.000, 21.875], ["M9", 217.000, 23.875], ["M9", 217.000, 25.875], ["M9", 211.000, 11.875], ["M9", 211.000, 13.875], ["M9", 211.000, 15.875], ["M9", 211.000, 17.875], ["M9", 211.000, 19.875], ["M9", 211.000, 21.875], ["M9", 211.000, 23.875], ["M9", 211.000, 25.875], ["M9", 265.000, 11.875], ["M9", 265.000, 13.875], ["M9", 265.000, 15.875], ["M9", 265.000, 17.875], ["M9", 265.000, 19.875], ["M9", 265.000, 21.875], ["M9", 265.000, 23.875], ["M9", 265.000, 25.875], ["M9", 259.000, 11.875], ["M9", 259.000, 13.875], ["M9", 259.000, 15.875], ["M9", 259.000, 17.875], ["M9", 259.000, 19.875], ["M9", 259.000, 21.875], ["M9", 259.000, 23.875], ["M9", 259.000, 25.875], ["M9", 319.000, 11.875], ["M9", 319.000, 13.875], ["M9", 319.000, 15.875], ["M9", 319.000, 17.875], ["M9", 319.000, 19.875], ["M9", 319.000, 21.875], ["M9", 319.000, 23.875], ["M9", 319.000, 25.875], ["M9", 313.000, 11.875], ["M9", 313.000, 13.875], ["M9", 313.000, 15.875], ["M9", 313.000, 17.875], ["M9", 313.000, 19.875], ["M9", 313.000, 21.875], ["M9", 313.000, 23.875], ["M9", 313.000, 25.875], ["M9", 307.000, 11.875], ["M9", 307.000, 13.875], ["M9", 307.000, 15.875], ["M9", 307.000, 17.875], ["M9", 307.000, 19.875], ["M9", 307.000, 21.875], ["M9", 307.000, 23.875], ["M9", 307.000, 25.875], ["M9", 367.000, 11.875], ["M9", 367.000, 13.875], ["M9", 367.000, 15.875], ["M9", 367.000, 17.875], ["M9", 367.000, 19.875], ["M9", 367.000, 21.875], ["M9", 367.000, 23.875], ["M9", 367.000, 25.875], ["M9", 361.000, 11.875], ["M9", 361.000, 13.875], ["M9", 361.000, 15.875], ["M9", 361.000, 17.875], ["M9", 361.000, 19.875], ["M9", 361.000, 21.875], ["M9", 361.000, 23.875], ["M9", 361.000, 25.875], ["M9", 415.000, 11.875], ["M9", 415.000, 13.875], ["M9", 415.000, 15.875], ["M9", 415.000, 17.875], ["M9", 415.000, 19.875], ["M9", 415.000, 21.875], ["M9", 415.000, 23.875], ["M9", 415.000, 25.875], ["M9", 409.000, 11.875], ["M9", 409.000, 13.875], ["M9", 409.000, 15.875], ["M9", 409.000, 17.875], ["M9", 409.000, 19.875], ["M9", 409.000, 21.875], ["M9", 409.000, 23.875], ["M9", 409.000, 25.875], ["M9", 469.000, 11.875], ["M9", 469.000, 13.875], ["M9", 469.000, 15.875], ["M9", 469.000, 17.875], ["M9", 469.000, 19.875], ["M9", 469.000, 21.875], ["M9", 469.000, 23.875], ["M9", 469.000, 25.875], ["M9", 463.000, 11.875], ["M9", 463.000, 13.875], ["M9", 463.000, 15.875], ["M9", 463.000, 17.875], ["M9", 463.000, 19.875], ["M9", 463.000, 21.875], ["M9", 463.000, 23.875], ["M9", 463.000, 25.875], ["M9", 457.000, 11.875], ["M9", 457.000, 13.875], ["M9", 457.000, 15.875], ["M9", 457.000, 17.875], ["M9", 457.000, 19.875], ["M9", 457.000, 21.875], ["M9", 457.000, 23.875], ["M9", 457.000, 25.875], ["M9", 517.000, 11.875], ["M9", 517.000, 13.875], ["M9", 517.000, 15.875], ["M9", 517.000, 17.875], ["M9", 517.000, 19.875], ["M9", 517.000, 21.875], ["M9", 517.000, 23.875], ["M9", 517.000, 25.875], ["M9", 511.000, 11.875], ["M9", 511.000, 13.875], ["M9", 511.000, 15.875], ["M9", 511.000, 17.875], ["M9", 511.000, 19.875], ["M9", 511.000, 21.875], ["M9", 511.000, 23.875], ["M9", 511.000, 25.875], ["M9", 43.000, 61.875], ["M9", 43.000, 63.875], ["M9", 43.000, 65.875], ["M9", 43.000, 67.875], ["M9", 43.000, 69.875], ["M9", 43.000, 71.875], ["M9", 43.000, 73.875], ["M9", 43.000, 75.875], ["M9", 37.000, 61.875], ["M9", 37.000, 63.875], ["M9", 37.000, 65.875], ["M9", 37.000, 67.875], ["M9", 37.000, 69.875], ["M9", 37.000, 71.875], ["M9", 37.000, 73.875], ["M9", 37.000, 75.875], ["M9", 91.000, 61.875], ["M9", 91.000, 63.875], ["M9", 91.000, 65.875], ["M9", 91.000, 67.875], ["M9", 91.000, 69.875], ["M9", 91.000, 71.875], ["M9", 91.000, 73.875], ["M9", 91.000, 75.875], ["M9", 85.000, 61.875], ["M9", 85.000, 63.875], ["M9", 85.000, 65.875], ["M9", 85.000, 67.875], ["M9", 85.000, 69.875], ["M9", 85.000, 71.875], ["M9", 85.000, 73.875], ["M9", 85.000, 75.875], ["M9", 145.000, 61.875], ["M9", 145.000, 63.875], ["M9", 145.000, 65.875], ["M9", 145.000, 67.875], ["M9", 145.000, 69.875], ["M9", 145.000, 71.875], ["M9", 145.000, 73.875], ["M9", 145.000, 75.875], ["M9", 139.000, 61.875], ["M9", 139.000, 63.875], ["M9", 139.000, 65.875], ["M9", 139.000, 67.875], ["M9", 139.000, 69.875], ["M9", 139.000, 71.875], ["M9", 139.000, 73.875], ["M9", 139.000, 75.875], ["M9", 133.000, 61.875], ["M9", 133.000, 63.875], ["M9", 133.000, 65.875], ["M9", 133.000, 67.875], ["M9", 133.000, 69.875], ["M9", 133.000, 71.875], ["M9", 133.000, 73.875], ["M9", 133.000, 75.875], ["M9", 193.000, 61.875], ["M9", 193.000, 63.875], ["M9", 193.000, 65.875], ["M9", 193.000, 67.875], ["M9", 193.000, 69.875], ["M9", 193.000, 71.875], ["M9", 193.000, 73.875], ["M9", 193.000, 75.875], ["M9", 187.000, 61.875], ["M9", 187.000, 63.875], ["M9", 187.000, 65.875], ["M9", 187.000, 67.875], ["M9", 187.000, 69.875], ["M9", 187.000, 71.875], ["M9", 187.000, 73.875], ["M9", 187.000, 75.875], ["M9", 241.000, 61.875], ["M9", 241.000, 63.875], ["M9", 241.000, 65.875], ["M9", 241.000, 67.875], ["M9", 241.000, 69.875], ["M9", 241.000, 71.875], ["M9", 241.000, 73.875], ["M9", 241.000, 75.875], ["M9", 235.000, 61.875], ["M9", 235.000, 63.875], ["M9", 235.000, 65.875], ["M9", 235.000, 67.875], ["M9", 235.000, 69.875], ["M9", 235.000, 71.875], ["M9", 235.000, 73.875], ["M9", 235.000, 75.875], ["M9", 295.000, 61.875], ["M9", 295.000, 63.875], ["M9", 295.000, 65.875], ["M9", 295.000, 67.875], ["M9", 295.000, 69.875], ["M9", 295.000, 71.875], ["M9", 295.000, 73.875], ["M9", 295.000, 75.875], ["M9", 289.000, 61.875], ["M9", 289.000, 63.875], ["M9", 289.000, 65.875], ["M9", 289.000, 67.875], ["M9", 289.000, 69.875], ["M9", 289.000, 71.875], ["M9", 289.000, 73.875], ["M9", 289.000, 75.875], ["M9", 283.000, 61.875], ["M9", 283.000, 63.875], ["M9", 283.000, 65.875], ["M9", 283.000, 67.875], ["M9", 283.000, 69.875], ["M9", 283.000, 71.875], ["M9", 283.000, 73.875], ["M9", 283.000, 75.875], ["M9", 343.000, 61.875], ["M9", 343.000, 63.875], ["M9", 343.000, 65.875], ["M9", 343.000, 67.875], ["M9", 343.000, 69.875], ["M9", 343.000, 71.875], ["M9", 343.000, 73.875], ["M9", 343.000, 75.875], ["M9", 337.000, 61.875], ["M9", 337.000, 63.875], ["M9", 337.000, 65.875], ["M9", 337.000, 67.875], ["M9", 337.000, 69.875], ["M9", 337.000, 71.875], ["M9", 337.000, 73.875], ["M9", 337.000, 75.875], ["M9", 391.000, 61.875], ["M9", 391.000, 63.875], ["M9", 391.000, 65.875], ["M9", 391.000, 67.875], ["M9", 391.000, 69.875], ["M9", 391.000, 71.875], ["M9", 391.000, 73.875], ["M9", 391.000, 75.875], ["M9", 385.000, 61.875], ["M9", 385.000, 63.875], ["M9", 385.000, 65.875], ["M9", 385.000, 67.875], ["M9", 385.000, 69.875], ["M9", 385.000, 71.875], ["M9", 385.000, 73.875], ["M9", 385.000, 75.875], ["M9", 445.000, 61.875], ["M9", 445.000, 63.875], ["M9", 445.000, 65.875], ["M9", 445.000, 67.875], ["M9", 445.000, 69.875], ["M9", 445.000, 71.875], ["M9", 445.000, 73.875], ["M9", 445.000, 75.875], ["M9", 439.000, 61.875], ["M9", 439.000, 63.875], ["M9", 439.000, 65.875], ["M9", 439.000, 67.875], ["M9", 439.000, 69.875], ["M9", 439.000, 71.875], ["M9", 439.000, 73.875], ["M9", 439.000, 75.875], ["M9", 433.000, 61.875], ["M9", 433.000, 63.875], ["M9", 433.000, 65.875], ["M9", 433.000, 67.875], ["M9", 433.000, 69.875], ["M9", 433.000, 71.875], ["M9", 433.000, 73.875], ["M9", 433.000, 75.875], ["M9", 493.000, 61.875], ["M9", 493.000, 63.875], ["M9", 493.000, 65.875], ["M9", 493.000, 67.875], ["M9", 493.000, 69.875], ["M9", 493.000, 71.875], ["M9", 493.000, 73.875], ["M9", 493.000, 75.875], ["M9", 487.000, 61.875], ["M9", 487.000, 63.875], ["M9", 487.000, 65.875], ["M9", 487.000, 67.875], ["M9", 487.000, 69.875], ["M9", 487.000, 71.875], ["M9", 487.000, 73.875], ["M9", 487.000, 75.875]]
sources.VSS = [["M9", 40.000, 11.875], ["M9", 40.000, 13.875], ["M9", 40.000, 15.875], ["M9", 40.000, 17.875], ["M9", 40.000, 19.875], ["M9", 40.000, 21.875], ["M9", 40.000, 23.875], ["M9", 40.000, 25.875], ["M9", 34.000, 11.875], ["M9", 34.000, 13.875], ["M9", 34.000, 15.875], ["M9", 34.000, 17.875], ["M9", 34.000, 19.875], ["M9", 34.000, 21.875], ["M9", 34.000, 23.875], ["M9", 34.000, 25.875], ["M9", 94.000, 11.875], ["M9", 94.000, 13.875], ["M9", 94.000, 15.875], ["M9", 94.000, 17.875], ["M9", 94.000, 19.875], ["M9", 94.000, 21.875], ["M9", 94.000, 23.875], ["M9", 94.000, 25.875], ["M9", 88.000, 11.875], ["M9", 88.000, 13.875], ["M9", 88.000, 15.875], ["M9", 88.000, 17.875], ["M9", 88.000, 19.875], ["M9", 88.000, 21.875], ["M9", 88.000, 23.875], ["M9", 88.000, 25.875], ["M9", 82.000, 11.875], ["M9", 82.000, 13.875], ["M9", 82.000, 15.875], ["M9", 82.000, 17.875], ["M9", 82.000, 19.875], ["M9", 82.000, 21.875], ["M9", 82.000, 23.875], ["M9", 82.000, 25.875], ["M9", 142.000, 11.875], ["M9", 142.000, 13.875], ["M9", 142.000, 15.875], ["M9", 142.000, 17.875], ["M9", 142.000, 19.875], ["M9", 142.000, 21.875], ["M9", 142.000, 23.875], ["M9", 142.000, 25.875], ["M9", 136.000, 11.875], ["M9", 136.000, 13.875], ["M9", 136.000, 15.875], ["M9", 136.000, 17.875], ["M9", 136.000, 19.875], ["M9", 136.000, 21.875], ["M9", 136.000, 23.875], ["M9", 136.000, 25.875], ["M9", 190.000, 11.875], ["M9", 190.000, 13.875], ["M9", 190.000, 15.875], ["M9", 190.000, 17.875], ["M9", 190.000, 19.875], ["M9", 190.000, 21.875], ["M9", 190.000, 23.875], ["M9", 190.000, 25.875], ["M9", 184.000, 11.875], ["M9", 184.000, 13.875], ["M9", 184.000, 15.875], ["M9", 184.000, 17.875], ["M9", 184.000, 19.875], ["M9", 184.000, 21.875], ["M9", 184.000, 23.875], ["M9", 184.000, 25.875], ["M9", 244.000, 11.875], ["M9", 244.000, 13.875], ["M9", 244.000, 15.875], ["M9", 244.000, 17.875], ["M9", 244.000, 19.875], ["M9", 244.000, 21.875], ["M9", 244.000, 23.875], ["M9", 244.000, 25.875], ["M9", 238.000, 11.875], ["M9", 238.000, 13.875], ["M9", 238.000, 15.875], ["M9", 238.000, 17.875], ["M9", 238.000, 19.875], ["M9", 238.000, 21.875], ["M9", 238.000, 23.875], ["M9", 238.000, 25.875], ["M9", 232.000, 11.875], ["M9", 232.000, 13.875], ["M9", 232.000, 15.875], ["M9", 232.000, 17.875], ["M9", 232.000, 19.875], ["M9", 232.000, 21.875], ["M9", 232.000, 23.875], ["M9", 232.000, 25.875], ["M9", 292.000, 11.875], ["M9", 292.000, 13.875], ["M9", 292.000, 15.875], ["M9", 292.000, 17.875], ["M9", 292.000, 19.875], ["M9", 292.000, 21.875], ["M9", 292.000, 23.875], ["M9", 292.000, 25.875], ["M9", 286.000, 11.875], ["M9", 286.000, 13.875], ["M9", 286.000, 15.875], ["M9", 286.000, 17.875], ["M9", 286.000, 19.875], ["M9", 286.000, 21.875], ["M9", 286.000, 23.875], ["M9", 286.000, 25.875], ["M9", 340.000, 11.875], ["M9", 340.000, 13.875], ["M9", 340.000, 15.875], ["M9", 340.000, 17.875], ["M9", 340.000, 19.875], ["M9", 340.000, 21.875], ["M9", 340.000, 23.875], ["M9", 340.000, 25.875], ["M9", 334.000, 11.875], ["M9", 334.000, 13.875], ["M9", 334.000, 15.875], ["M9", 334.000, 17.875], ["M9", 334.000, 19.875], ["M9", 334.000, 21.875], ["M9", 334.000, 23.875], ["M9", 334.000, 25.875], ["M9", 394.000, 11.875], ["M9", 394.000, 13.875], ["M9", 394.000, 15.875], ["M9", 394.000, 17.875], ["M9", 394.000, 19.875], ["M9", 394.000, 21.875], ["M9", 394.000, 23.875], ["M9", 394.000, 25.875], ["M9", 388.000, 11.875], ["M9", 388.000, 13.875], ["M9", 388.000, 15.875], ["M9", 388.000, 17.875], ["M9", 388.000, 19.875], ["M9", 388.000, 21.875], ["M9", 388.000, 23.875], ["M9", 388.000, 25.875], ["M9", 382.000, 11.875], ["M9", 382.000, 13.875], ["M9", 382.000, 15.875], ["M9", 382.000, 17.875], ["M9", 382.000, 19.875], ["M9", 382.000, 21.875], ["M9", 382.000, 23.875], ["M9", 382.000, 25.875], ["M9", 442.000, 11.875], ["M9", 442.000, 13.875], ["M9", 442.000, 15.875], ["M9", 442.000, 17.875], ["M9", 442.000, 19.875], ["M9", 442.000, 21.875], ["M9", 442.000, 23.875], ["M9", 442.000, 25.875], ["M9", 436.000, 11.875], ["M9", 436.000, 13.875], ["M9", 436.000, 15.875], ["M9", 436.000, 17.875], ["M9", 436.000, 19.875], ["M9", 436.000, 21.875], ["M9", 436.000, 23.875], ["M9", 436.000, 25.875], ["M9", 490.000, 11.875], ["M9", 490.000, 13.875], ["M9", 490.000, 15.875], ["M9", 490.000, 17.875], ["M9", 490.000, 19.875], ["M9", 490.000, 21.875], ["M9", 490.000, 23.875], ["M9", 490.000, 25.875], ["M9", 484.000, 11.875], ["M9", 484.000, 13.875], ["M9", 484.000, 15.875], ["M9", 484.000, 17.875], ["M9", 484.000, 19.875], ["M9", 484.000, 21.875], ["M9", 484.000, 23.875], ["M9", 484.000, 25.875], ["M9", 16.000, 61.875], ["M9", 16.000, 63.875], ["M9", 16.000, 65.875], ["M9", 16.000, 67.875], ["M9", 16.000, 69.875], ["M9", 16.000, 71.875], ["M9", 16.000, 73.875], ["M9", 16.000, 75.875], ["M9", 10.000, 61.875], ["M9", 10.000, 63.875], ["M9", 10.000, 65.875], ["M9", 10.000, 67.875], ["M9", 10.000, 69.875], ["M9", 10.000, 71.875], ["M9", 10.000, 73.875], ["M9", 10.000, 75.875], ["M9", 70.000, 61.875], ["M9", 70.000, 63.875], ["M9", 70.000, 65.875], ["M9", 70.000, 67.875], ["M9", 70.000, 69.875], ["M9", 70.000, 71.875], ["M9", 70.000, 73.875], ["M9", 70.000, 75.875], ["M9", 64.000, 61.875], ["M9", 64.000, 63.875], ["M9", 64.000, 65.875], ["M9", 64.000, 67.875], ["M9", 64.000, 69.875], ["M9", 64.000, 71.875], ["M9", 64.000, 73.875], ["M9", 64.000, 75.875], ["M9", 58.000, 61.875], ["M9", 58.000, 63.875], ["M9", 58.000, 65.875], ["M9", 58.000, 67.875], ["M9", 58.000, 69.875], ["M9", 58.000, 71.875], ["M9", 58.000, 73.875], ["M9", 58.000, 75.875], ["M9", 118.000, 61.875], ["M9", 118.000, 63.875], ["M9", 118.000, 65.875], ["M9", 118.000, 67.875], ["M9", 118.000, 69.875], ["M9", 118.000, 71.875], ["M9", 118.000, 73.875], ["M9", 118.000, 75.875], ["M9", 112.000, 61.875], ["M9", 112.000, 63.875], ["M9", 112.000, 65.875], ["M9", 112.000, 67.875], ["M9", 112.000, 69.875], ["M9", 112.000, 71.875], ["M9", 112.000, 73.875], ["M9", 112.000, 75.875], ["M9", 166.000, 61.875], ["M9", 166.000, 63.875], ["M9", 166.000, 65.875], ["M9", 166.000, 67.875], ["M9", 166.000, 69.875], ["M9", 166.000, 71.875], ["M9", 166.000, 73.875], ["M9", 166.000, 75.875], ["M9", 160.000, 61.875], ["M9", 160.000, 63.875], ["M9", 160.000, 65.875], ["M9", 160.000, 67.875], ["M9", 160.000, 69.875], ["M9", 160.000, 71.875], ["M9", 160.000, 73.875], ["M9", 160.000, 75.875], ["M9", 220.000, 61.875], ["M9", 220.000, 63.875], ["M9", 220.000, 65.875], ["M9", 220.000, 67.875], ["M9", 220.000, 69.875], ["M9", 220.000, 71.875], ["M9", 220.000, 73.875], ["M9", 220.000, 75.875], ["M9", 214.000, 61.875], ["M9", 214.000, 63.875], ["M9", 214.000, 65.875], ["M9", 214.000, 67.875], ["M9", 214.000, 69.875], ["M9", 214.000, 71.875], ["M9", 214.000, 73.875], ["M9", 214.000, 75.875], ["M9", 208.000, 61.875], ["M9", 208.000, 63.875], ["M9", 208.000, 65.875], ["M9", 208.000, 67.875], ["M9", 208.000, 69.875], ["M9", 208.000, 71.875], ["M9", 208.000, 73.875], ["M9", 208.000, 75.875], ["M9", 268.000, 61.875], ["M9", 268.000, 63.875], ["M9", 268.000, 65.875], ["M9", 268.000, 67.875], ["M9", 268.000, 69.875], ["M9", 268.000, 71.875], ["M9", 268.000, 73.875], ["M9", 268.000, 75.875], ["M9", 262.000, 61.875], ["M9", 262.000, 63.875], ["M9", 262.000, 65.875], ["M9", 262.000, 67.875], ["M9", 262.000, 69.875], ["M9", 262.000, 71.875], ["M9", 262.000, 73.875], ["M9", 262.000, 75.875], ["M9", 316.000, 61.875], ["M9", 316.000, 63.875], ["M9", 316.000, 65.875], ["M9", 316.000, 67.875], ["M9", 316.000, 69.875], ["M9", 316.000, 71.875], ["M9", 316.000, 73.875], ["M9", 316.000, 75.875], ["M9", 310.000, 61.875], ["M9", 310.000, 63.875], ["M9", 310.000, 65.875], ["M9", 310.000, 67.875], ["M9", 310.000, 69.875], ["M9", 310.000, 71.875], ["M9", 310.000, 73.875], ["M9", 310.000, 75.875], ["M9", 370.000, 61.875], ["M9", 370.000, 63.875], ["M9", 370.000, 65.875], ["M9", 370.000, 67.875], ["M9", 370.000, 69.875], ["M9", 370.000, 71.875], ["M9", 370.000, 73.875], ["M9", 370.000, 75.875], ["M9", 364.000, 61.875], ["M9", 364.000, 63.875], ["M9", 364.000, 65.875], ["M9", 364.000, 67.875], ["M9", 364.000, 69.875], ["M9", 364.000, 71.875], ["M9", 364.000, 73.875], ["M9", 364.000, 75.875], ["M9", 358.000, 61.875], ["M9", 358.000, 63.875], ["M9", 358.000, 65.875], ["M9", 358.000, 67.875], ["M9", 358.000, 69.875], ["M9", 358.000, 71.875], ["M9", 358.000, 73.875], ["M9", 358.000, 75.875], ["M9", 418.000, 61.875], ["M9", 418.000, 63.875], ["M9", 418.000, 65.875], ["M9", 418.000, 67.875], ["M9", 418.000, 69.875], ["M9", 418.000, 71.875], ["M9", 418.000, 73.875], ["M9", 418.000, 75.875], ["M9", 412.000, 61.875], ["M9", 412.000, 63.875], ["M9", 412.000, 65.875], ["M9", 412.000, 67.875], ["M9", 412.000, 69.875], ["M9", 412.000, 71.875], ["M9", 412.000, 73.875], ["M9", 412.000, 75.875], ["M9", 466.000, 61.875], ["M9", 466.000, 63.875], ["M9", 466.000, 65.875], ["M9", 466.000, 67.875], ["M9", 466.000, 69.875], ["M9", 466.000, 71.875], ["M9", 466.000, 73.875], ["M9", 466.000, 75.875], ["M9", 460.000, 61.875], ["M9", 460.000, 63.875], ["M9", 460.000, 65.875], ["M9", 460.000, 67.875], ["M9", 460.000, 69.875], ["M9", 460.000, 71.875], ["M9", 460.000, 73.875], ["M9", 460.000, 75.875], ["M9", 520.000, 61.875], ["M9", 520.000, 63.875], ["M9", 520.000, 65.875], ["M9", 520.000, 67.875], ["M9", 520.000, 69.875], ["M9", 520.000, 71.875], ["M9", 520.000, 73.875], ["M9", 520.000, 75.875], ["M9", 514.000, 61.875], ["M9", 514.000, 63.875], ["M9", 514.000, 65.875], ["M9", 514.000, 67.875], ["M9", 514.000, 69.875], ["M9", 514.000, 71.875], ["M9", 514.000, 73.875], ["M9", 514.000, 75.875], ["M9", 508.000, 61.875], ["M9", 508.000, 63.875], ["M9", 508.000, 65.875], ["M9", 508.000, 67.875], ["M9", 508.000, 69.875], ["M9", 508.000, 71.875], ["M9", 508.000, 73.875], ["M9", 508.000, 75.875]]

# PORT BUDGETS
# The specification's budgets bind the functional mode. Shift keeps them, and the scan ports get their own.
[[timing.port]]
name = "lane*_sym*"
modes = ["shift"]
input_ns = [0.030, 0.450]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.030, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.030, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# CLOCK OFFSETS
# The top's skew schedule lists the group, its path and its measured offset.
[[timing.offset]]
name = ["u_bank*.u_macro"]
reason = "the banks' clock pins hang on their clock gates on the trunk's first level, which the balancing aims 70 ps ahead of the other leaves at SS (skew schedule, row banks), because the bank model asks 50 ps of input hold at every corner and padding its 8 x 144 inputs would near the buffer limit"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_trig_cfg.acknowledge_q", "u_trig_cfg.request_q", "u_trig_cfg.hold_q", "u_trig_cfg.unloaded_q", "u_trig_cfg.stop_q", "u_trig_cfg.down_q"]
reason = "node 8's commit request and acknowledge toggles, its reload hold handshake (unloaded_q asks, hold_q answers) and its ring reset's stop and down levels, each from its own register into a trg_sync (u_sync_request in the core domain, u_sync_status in the ring domain)"

[[crossing]]
scheme = "synchroniser"
from = ["u_flit_ctrl.lane_run_q"]
reason = "the deskew run status is a register of the core domain and enters u_sync_status as one bit; it is read as status only"

[[crossing]]
scheme = "qualified"
from = ["u_trig_cfg.g_pattern[*].g_byte[*].value_byte_q", "u_trig_cfg.g_pattern[*].g_byte[*].mask_byte_q", "u_trig_cfg.g_pattern[*].g_timeout[*].timeout_byte_q", "u_trig_cfg.control_q", "u_trig_cfg.advance_q", "u_trig_cfg.fire_q"]
to = ["u_trig_cfg.pattern_value", "u_trig_cfg.pattern_mask", "u_trig_cfg.pattern_enable", "u_trig_cfg.pattern_kind", "u_trig_cfg.sequence_timeout", "u_trig_cfg.sequence_advance", "u_trig_cfg.sequence_fire"]
reason = "the shadows load only through u_shadow_gate, whose enable follows the synchronized commit request, the reload after a core reset, or the ring reset's down level. Staging writes and commits are dropped while node 8 is busy, from the request until the acknowledge and from the core reset until its reload. A ring reset first stops commits and reloads in the core (stop_q, one ring edge after the reset is first seen), clears the staging registers two ring edges later and only then starts the loads (down_q, at that edge, through the synchronizer's two core cycles, longer than the 800 ps bound on these paths), which end one ring edge after the release, before a frame can write. So the staging registers are stable at every load (Bongo-TRG specification, section Commit)"

[[crossing]]
scheme = "synchroniser"
from = ["u_trig_cfg.gray_q"]
reason = "the five status counters cross in Gray code into u_sync_status, one register a bit. Each code steps by one at most in a core cycle (the header overflow count follows its binary count through header_follow_q), and the 800 ps bound is shorter than the core period"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.stat_ready"]
reason = "each lane's ready level is a register in the partition's core domain and enters u_sync_status as one bit"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "lane*_rst_n", "ring_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n", "u_lane0.ring_in_rst_n"]
reason = "inside trg_lane these pins reach only trg_reset_sync chains (u_lane_reset, u_write_reset, u_core_reset and the ring node's u_reset_sync), which the partition's own run judges under its reset entry. The top sees the pin of the hardened block, which is no flip-flop"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "the core reset enters u_core_reset, a trg_reset_sync with asynchronous assertion and synchronous release. Node 8's synchronized ring reset stays in the ring domain: the core sees it only as the stop and down levels, ring registers that enter u_sync_request"
