# Top abstract and timing views
# The layout's settings.tcl stays as it is, since every layout stage of the top reads it.

# Abstract
# The chip's grid joins the block on its M9 straps, which are the only supply pins.
set abstract_supply_layer M9

# Margin on the views' checks and clock-to-output (ps)
set view_margin 0
