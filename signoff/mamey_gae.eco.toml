# The top after one metal-only ECO, judged against the base it started from:
# signoff run signoff/mamey_gae.eco.toml -D layout=build/mamey_gae/eco/NAME
include = "signoff/mamey_gae.toml"

# The ECO stage copies the base's final DEF into its folder before it edits anything. Cells, their
# places, the clock tree, the ports, pins and outline stay, the logic changes only by inverter
# pairs and like edits, and the supply layers M7 to M9 with their vias keep every shape.
[frozen]
start = "$layout/base.def"
keep = ["base_layers", "placement", "clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
