# Speed grade of the functional mode (ps)
# The one setting of the grade: the period of core_clk. Both levels' functional constraints read it,
# and cfg_clk, divided by two from the same source, runs at twice it. Release 1.3's grade was 833 ps
# (1.2 GHz); this grade is 769 ps (1.3 GHz), which serves both bins.
set grade_core_period 769
