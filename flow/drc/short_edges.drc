# Gaps at short edges on M2 and M3, for the sign-off run's DRC (decks.own).
#
# The kit's design rule manual (section M1 - M3 Design Rules) sets the spacing
# between two edges of M1, M2 or M3 by the edges' lengths: S.2 tip to side
# (one edge <= 36 nm, the other > 36 nm) 25 nm; S.3 tip to tip (both 24 to
# 36 nm) 27 nm; S.4 tip to tip (both < 24 nm) 31 nm; S.5 tip to tip (one 24 to
# 36 nm, the other < 24 nm) 31 nm. The flow's deck codes these so that a pair
# next to a long edge is never reported. Measured here on facing edges of the
# merged shapes, by projection. M1 is left out: the kit's cells and their
# abutment break these rules on M1 (flow/scripts/short_edge_gaps.py counts
# them over the whole die). The same rules, in Python and on the whole die:
# flow/scripts/short_edge_gaps.py.

source($input, $top_cell)
report("Gaps at short edges, M2 and M3", $report)

[["M2", 20], ["M3", 30]].each do |name, number|
  metal = (input(number, 0) + input(number, 251)).merged
  edges = metal.edges
  short = edges.with_length(0, 24.nm)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  long = edges.with_length(36.nm + 1.dbu, nil)
  (short + middle).separation(long, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2 : tip to side, one edge <= 36 nm and the other > 36 nm : 25nm")
  middle.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3 : tip to tip, both edges from 24 to 36 nm : 27nm")
  short.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4 : tip to tip, both edges < 24 nm : 31nm")
  middle.separation(short, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5 : tip to tip, one edge from 24 to 36 nm and the other < 24 nm : 31nm")
end
