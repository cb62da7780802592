# The tile after one metal-only ECO, judged against the base it started from:
# signoff run signoff/gae_tile.eco.toml -D layout=build/gae_tile/eco/NAME
include = "signoff/gae_tile.toml"

# The ECO stage copies the base's final DEF into its folder before it edits anything. Cells, their
# places, the clock tree, the ports, pins and outline stay, the logic changes only by inverter
# pairs and like edits, and M6, where the supply straps run, keeps every shape with its vias V5.
[frozen]
start = "$layout/base.def"
keep = ["base_layers", "placement", "clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "V5"]
