include = "signoff/frs.limits.toml"
design = "design.json"

[files]
synth = "build/frs/synth/frs.v"
odb = "build/frs/final/frs.odb"
gds = "build/frs/final/frs.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
