# The top after a functional ECO on the previous release's masks, judged against that release's
# final layout. Figures and open items keep the top's name.
include = "signoff/mamey_gae.toml"
name = "mamey_gae"

# Everything below M7 may change except the cells and their places: the patch takes spare cells
# and wires them in metal. The function changes, so the logic is not held, and equivalence is with
# the new RTL's synthesis.
[frozen]
start = "build/base/src/build/mamey_gae/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "a functional ECO: the patch changes the next state of six registers, four of them taken from spare flip-flops, so the logic is compared with the new RTL's synthesis by equivalence instead"
