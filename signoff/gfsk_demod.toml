include = "signoff/gfsk_demod.limits.toml"
design = "design.json"

[files]
synth = "build/gfsk_demod/synth.v"
odb = "build/gfsk_demod/final.odb"
gds = "build/gfsk_demod/final.gds"

# Coefficient banks and sample buffers
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Survivor memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the eight chains are stitched by placement, so the RTL ties scan_out low and leaves scan_in open"
