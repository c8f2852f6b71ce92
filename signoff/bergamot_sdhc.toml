include = "signoff/bergamot_sdhc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bergamot_sdhc.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func_full"
sdc = ["constraints/func_full.sdc"]

[[mode]]
name = "func_half"
sdc = ["constraints/func_half.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# The SoC's bump sites on the block's M9 straps, every 50 um along the strip,
# rails alternating. The flow writes these points from the outline into
# build/pnr/reports/power_sources.toml and stops if one misses a strap of its
# rail; these lines follow the outline of run P5.
[power]
sources.VDD = [["M9", 28.875, 36.045], ["M9", 128.875, 36.045], ["M9", 228.875, 36.045], ["M9", 328.875, 36.045]]
sources.VSS = [["M9", 78.875, 36.045], ["M9", 178.875, 36.045], ["M9", 278.875, 36.045]]
