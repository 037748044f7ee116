# ROUTE REPAIRS
# The scan net from load_slew5265 to slice 5's scan_in[0] jogs on M3 right under the M3 pad of
# a supply stack at the spine's row edge, and the via's landing comes 14 nm from the pad's
# corner, under the deck's 20 nm corner-to-corner rule (M3.S.6), which the router does not see.
# The box keeps the jog away from that pad.
set route_repairs {
  net5141 M3 131.180 137.000 131.360 137.142
}
