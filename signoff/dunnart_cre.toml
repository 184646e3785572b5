include = ["signoff/dunnart_cre.limits.toml", "signoff/dunnart_cre.common.toml"]
design = "design.json"
# The flat design has about 95,000 standard cells after routing, so every tool's time-out is
# tripled.
patience = 3

[files]
synth = "build/flow/results/asap7/dunnart_cre/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dunnart_cre/base/6_final.odb"
gds = "build/flow/results/asap7/dunnart_cre/base/6_final.gds"

