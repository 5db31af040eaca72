include = "signoff/dec_ihp.limits.toml"
design = "designs/dec_ihp.json"

[files]
synth = "build/ihp/synth/raisin_dec.v"
def = "build/ihp/final/raisin_dec.def"
gds = "build/ihp/final/raisin_dec.gds"
