include = ["signoff/pia.limits.toml", "signoff/pia.common.toml"]
design = "design.json"

[files]
synth = "build/pia/1_synth.v"
odb = "build/pia/9_final.odb"
gds = "build/pia/9_final.gds"

# The release's abstract and timing models, written by make views
[[rebuilt]]
committed = "views/pia.lef"
built = "build/pia/handoff/pia.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/pia/handoff/*.lib"
