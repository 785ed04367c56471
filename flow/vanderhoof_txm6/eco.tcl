# ECO SETTINGS
# Slack kept in hand on the extracted wires, setup at ss and hold at ff.
set eco_setup_margin 0.05
set eco_hold_margin 0.03
set change_limit 0.05           ;# share of the frozen cells that changes other than swaps may touch
