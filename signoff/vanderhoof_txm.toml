include = ["signoff/vanderhoof_txm.limits.toml", "signoff/vanderhoof_txm_common.toml", "signoff/vanderhoof_txm_block.toml",
    "signoff/vanderhoof_txm_rtl.toml", "signoff/vanderhoof_txm_power.toml"]

[files]
synth = "build/vanderhoof_txm/synth/vanderhoof_txm.v"
def = "build/vanderhoof_txm/final.def"
gds = "build/vanderhoof_txm/final.gds"

# ABSTRACT OF RELEASE 1.1
# The routed DEF of the 1.1 commit, whose abstract chip integration holds.
[frozen]
start = "build/released/v1.1/build/vanderhoof_txm/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The mended RTL is laid out again from synthesis, and chip integration already holds the abstract of release 1.1. The cells and wires are new, while the ports, pins, pin order and outline stay as they were given."
