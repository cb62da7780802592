Tile routing and the clock band
===============================

The tile routes on M2 to M6 and keeps an M6 band of eight rows (32.40 to 34.56 um) free for the
top's clock trunk. The floorplan blocks the band on M6 except two openings of about 3 um over the
repeaters, where ``core_clk`` and the four repeater pins stand. Global routing ended with no
overflow at 26% of the capacity (M4 and M6 at 38%), and detailed routing with no violation.

The first route, however, had put three signal nets (``_02808_``, ``_11772_``, ``net25``) through
the centre opening on M6, and the tile's own ``core_clk`` ran 0.5 um along the trunk's track there.
The route stage now closes each opening but for a window around every clock pin before global
routing. Windows of 0.2 um beside a pin and 0.064 um above and below it left 15 violations: the
router keeps 0.072 um from a wide blockage on M6, and the window cut short the centre opening, so
``core_clk`` had to drop onto the M5 supply straps under its pin. Windows of 0.5 um and 0.128 um,
clipped to the opening rather than dropped, routed clean.

====================================== ============ ============= ============
Figure                                 Open band    Windows 0.2   Windows 0.5
====================================== ============ ============= ============
Signal nets on M6 in the band          3            0             0
Router violations                      0            15            0
Global route overflow                  0            0             0
====================================== ============ ============= ============

::

  violation type: Metal Spacing
          srcs: net:clk_rep_w_in obstruction:
          bbox = (1.6690, 33.5040) - (1.7470, 33.5680) on Layer M6
  [INFO GRT-0096] Final congestion report:
  Total           498862        128539           25.77%             0 /  0 /  0

Every M6 shape in the band now belongs to a clock pin's own net, and the abstract shows these
shapes as parts of the pins (see the view check in ``make tile-views``). Antennas were checked after
detailed routing and none was found, but the kit's technology LEF has no antenna rules, so that
check proves nothing on ASAP7.
