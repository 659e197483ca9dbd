include = ["signoff/shadbush_voq.limits.toml", "signoff/shadbush_voq.implementation.toml"]
design = "design.json"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/shadbush_voq/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
