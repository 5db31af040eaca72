include = "signoff/dec_asap7.limits.toml"
design = "designs/dec_asap7.json"

[files]
synth = "build/asap7/synth/raisin_dec.v"
def = "build/asap7/final/raisin_dec.def"
gds = "build/asap7/final/raisin_dec.gds"
