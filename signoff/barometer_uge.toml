include = "signoff/barometer_uge.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/barometer_uge/base/1_2_yosys.v"
odb = "build/flow/results/asap7/barometer_uge/base/6_final.odb"
gds = "build/flow/results/asap7/barometer_uge/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
