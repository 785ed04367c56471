include = ["signoff/vanderhoof_txm.limits.toml", "signoff/vanderhoof_txm_common.toml", "signoff/vanderhoof_txm_block.toml",
    "signoff/vanderhoof_txm_rtl.toml", "signoff/vanderhoof_txm_power.toml"]

[files]
synth = "build/vanderhoof_txm/synth/vanderhoof_txm.v"
def = "build/vanderhoof_txm/final.def"
gds = "build/vanderhoof_txm/final.gds"
