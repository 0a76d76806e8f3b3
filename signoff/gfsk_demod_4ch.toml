include = "signoff/gfsk_demod_4ch.limits.toml"
design = "designs/gfsk_demod_4ch.json"

# Coefficient banks and sample buffers
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Survivor memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
