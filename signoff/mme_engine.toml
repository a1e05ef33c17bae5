include = "signoff/mme_engine.limits.toml"
design = "design.json"
patience = 6

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[files]
synth = "build/mme_engine/synth.v"
odb = "build/mme_engine/final.odb"
gds = "build/mme_engine/final.gds"
