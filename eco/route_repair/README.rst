Route repair of release 1.4's A0 top
====================================

These two files rerouted one scan net of the A0 top around a blocked box on
M3, in the top's final rule at commit eded161 (release 1.4, records L2 and
R10). ``top_route_repair.tcl`` destroys the wire of each listed net, blocks
the box on its layer, routes the net again and removes the blockage, and stops
if a cell changed, a clock net's wire moved, a net was left unrouted, the
wiring check found a fault or the router reported a violation.
``repairs_a0.tcl`` lists the net of that layout.

The layouts made since (record L3) do not need them: the net names of the
list belong to release 1.4's layout only. Neither file is read by the build
or by CI. To run them, check out eded161 and build the A0 top, whose final
rule (``flow/freeland_lb/backend.mk`` at that commit) calls them.
