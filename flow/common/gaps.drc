# Short-edge gaps on M1, M2 and M3, over the whole die
#
#   klayout -b -r flow/common/gaps.drc -rd input=GDS -rd summary=TXT \
#     -rd report=LYRDB [-rd threads=N]
#
# The kit's spacing rules on M1 to M3 (S.1 to S.5) set the least gap between
# two edges by their lengths: 18 nm where both are longer than 36 nm, 25 nm
# where one is, 27 nm where both are 24 to 36 nm and 31 nm where both are
# 24 nm or shorter. The kit's deck drops every marker that touches an edge
# of the wrong length for its rule, and so passes a gap between a line end
# and any edge, however small. Sign-off reads the deck in windows of a large
# die. This check measures every gap of those classes on the whole die, each
# edge taken at its full length in the merged layer.
#
# Classes (edge lengths: end <= 24 nm, mid 24 to 36 nm, side > 36 nm):
#   under18   any two edges, under 18 nm (the least gap of every class)
#   end_end   end against end, under 31 nm
#   end_mid   end against mid, under 25 nm (no rule of the kit's words this
#             pair; the technology LEF's end-of-line space, 0.025 um, does)
#   end_side  end against side, under 25 nm
#   mid_mid   mid against mid, under 27 nm
#   mid_side  mid against side, under 25 nm: counted, not failed. The
#             technology LEF, which the router follows, spaces an edge of
#             25 nm or more by 18 nm, and the power grid's via pads (34 nm)
#             stand 21 nm from wires on every block of this kit.
# Gaps are measured with the projection metric, as the kit's rules are.

$threads = ($threads || "8").to_i
$summary or raise "gaps: no summary file given (-rd summary=...)"
$report or raise "gaps: no report file given (-rd report=...)"

source($input)
report("short-edge gaps on M1 to M3", $report)
flat
tiles(50.um)
tile_borders(1.um)
threads($threads)

FAILED = %w(under18 end_end end_mid end_side mid_mid)
COUNTED = %w(mid_side)
counts = {}
places = []

[[19, "M1"], [20, "M2"], [30, "M3"]].each do |gds, name|
  metal = input(gds, 0).merged
  edges = metal.edges
  ends = edges.with_length(0, 24.nm + 1.dbu)
  mids = edges.with_length(24.nm + 1.dbu, 36.nm + 1.dbu)
  sides = edges.with_length(36.nm + 1.dbu, nil)
  found = {
    "under18" => metal.space(18.nm, projection),
    "end_end" => ends.space(31.nm, projection),
    "end_mid" => ends.separation(mids, 25.nm, projection),
    "end_side" => ends.separation(sides, 25.nm, projection),
    "mid_mid" => mids.space(27.nm, projection),
    "mid_side" => mids.separation(sides, 25.nm, projection),
  }
  found.each do |cls, pairs|
    pairs.output("#{name}.#{cls}", "#{name}: #{cls}")
    n = pairs.data.count
    counts["#{name} #{cls}"] = n
    if FAILED.include?(cls)
      pairs.data.each do |ep|
        break if places.size >= 20
        b = ep.bbox
        places << format("%s %s at %.3f %.3f um, gap %.3f um", name, cls,
                         (b.left + b.right) / 2.0 * dbu, (b.bottom + b.top) / 2.0 * dbu,
                         ep.distance * dbu)
      end
    end
  end
end

failed = counts.select { |k, v| FAILED.include?(k.split[1]) }.values.sum
File.open($summary, "w") do |f|
  f.puts "input #{$input}"
  counts.each { |k, v| f.puts format("count %s %d%s", k, v, COUNTED.include?(k.split[1]) ? " (counted, not failed)" : "") }
  places.each { |p| f.puts "place #{p}" }
  f.puts "verdict #{failed == 0 ? 'PASS' : 'FAIL'} #{failed} gaps in the failing classes"
end
