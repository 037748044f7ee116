# Spacing of M1, M2 and M3 measured between every pair of edges, short edges included, over
# the whole die.
#
# The kit gives these three layers a spacing of 18 nm between any two edges (rules M1.S.1,
# M2.S.1 and M3.S.1), and more where an edge is 36 nm long or less (S.2 to S.5). The kit's
# DRC deck drops every S.1 marker that touches such a short edge, so a line end or a jog
# closer than 18 nm to other metal of its layer gives no marker there. This deck measures
# those gaps: any two edges of one layer closer than 18 nm, in any direction, give a marker
# named after the kit's rule. It does not measure the larger spacings of S.2 to S.5.
#
# Pin shapes (datatype 251) count as metal, as the drawn shapes (datatype 0) do.
#
# Run by sign-off's drc check (decks.own), with $input, $top_cell, $report and $threads set,
# and by `make check-metal-gaps-fault`, which shows it marking a planted gap.

source($input, $top_cell)
report("M1 to M3 spacing at every edge, short ones included", $report)
deep
threads(($threads || 1).to_i)

GAP = 18.nm
LAYERS = { "M1" => 19, "M2" => 20, "M3" => 30 }
DRAWN = 0
PIN = 251

LAYERS.each do |name, number|
  metal = input(number, DRAWN) | input(number, PIN)
  metal.space(GAP, euclidian).output("#{name}.S.1",
    "#{name}.S.1 : Min. spacing between two #{name} edges of any length : 18nm")
end
