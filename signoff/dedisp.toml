include = "signoff/dedisp.limits.toml"
design = "design.json"

[files]
synth = "build/dedisp/synth/dedisp.v"
odb = "build/dedisp/route/dedisp.odb"
gds = "build/dedisp/final/dedisp.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/dedisp.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dedisp.sdc"]
vars = { MODE = "shift" }
