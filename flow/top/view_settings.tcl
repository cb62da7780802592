# Top abstract and timing views
# The layout's settings.tcl stays as it is, since every layout stage of the top reads it.

# Abstract
# The chip's grid joins the block on its M9 straps, which are the only supply pins.
set abstract_supply_layer M9

# Margins on the views' tables (ps)
# Against the top's own timing on sign-off's extraction, with no margin, the views read up to
# 2.5 ps optimistic on setup (AXI4-Lite inputs), 8.2 ps at SS and 4.8 ps at FF on hold (AXI4-Lite
# inputs, whose long port nets the view reduces to a pin capacitance) and 2.5 ps on the early
# clock-to-output (AXI4-Lite outputs). Each margin covers its figure with half a picosecond or
# more to spare. Hold takes a margin by corner, so that the fast view, which the chip's hold
# fixing reads, is not padded by the slow corner's figure.
set view_setup_margin 3
set view_hold_margin {ss 10 ff 6 tt 10}
set view_output_margin 3
