# Short-edge gaps on M1, M2 and M3, over the whole die
#
#   klayout -b -r flow/common/gaps.drc -rd input=GDS -rd summary=TXT \
#     -rd report=LYRDB [-rd threads=N]
#
# The kit's design rule manual (section 3.12; its M1 rules hold for M2 and
# M3 too) sets the least gap between two edges of a layer by their lengths:
#   S.1  18 nm, any two edges
#   S.2  25 nm, one edge 36 nm or shorter and the other longer than 36 nm
#   S.3  27 nm, both edges 24 to 36 nm
#   S.4  31 nm, both edges shorter than 24 nm
#   S.5  31 nm, one edge 24 to 36 nm and the other shorter than 24 nm
# The kit's deck drops every marker that touches an edge of the wrong length
# for its rule, and so passes a gap between a line end and any edge, however
# small; sign-off reads the deck in windows of a large die. This check
# measures every gap of those rules on the whole die, each edge taken at its
# full length in the merged layer, and fails every gap under its figure.
#
# Classes (edge lengths: end under 24 nm, mid 24 to 36 nm inclusive, side
# over 36 nm):
#   under18   any two edges, under 18 nm (S.1)
#   end_end   end against end, under 31 nm (S.4)
#   end_mid   end against mid, under 31 nm (S.5)
#   end_side  end against side, under 25 nm (S.2)
#   mid_mid   mid against mid, under 27 nm (S.3)
#   mid_side  mid against side, under 25 nm (S.2)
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

CLASSES = %w(under18 end_end end_mid end_side mid_mid mid_side)
counts = {}
leasts = {}
places = []

[[19, "M1"], [20, "M2"], [30, "M3"]].each do |gds, name|
  metal = input(gds, 0).merged
  edges = metal.edges
  ends = edges.with_length(0, 24.nm)
  mids = edges.with_length(24.nm, 36.nm + 1.dbu)
  sides = edges.with_length(36.nm + 1.dbu, nil)
  found = {
    "under18" => metal.space(18.nm, projection),
    "end_end" => ends.space(31.nm, projection),
    "end_mid" => ends.separation(mids, 31.nm, projection),
    "end_side" => ends.separation(sides, 25.nm, projection),
    "mid_mid" => mids.space(27.nm, projection),
    "mid_side" => mids.separation(sides, 25.nm, projection),
  }
  found.each do |cls, pairs|
    pairs.output("#{name}.#{cls}", "#{name}: #{cls}")
    n = pairs.data.count
    counts["#{name} #{cls}"] = n
    least = nil
    shown = 0
    pairs.data.each do |ep|
      least = ep.distance if least.nil? || ep.distance < least
      next if shown >= 3
      shown += 1
      b = ep.bbox
      places << format("%s %s at %.3f %.3f um, gap %.3f um", name, cls,
                       (b.left + b.right) / 2.0 * dbu, (b.bottom + b.top) / 2.0 * dbu,
                       ep.distance * dbu)
    end
    leasts["#{name} #{cls}"] = least
  end
end

failed = counts.values.sum
File.open($summary, "w") do |f|
  f.puts "input #{$input}"
  counts.each do |k, v|
    least = leasts[k] ? format(", least %.3f um", leasts[k] * dbu) : ""
    f.puts format("count %s %d%s", k, v, least)
  end
  places.each { |p| f.puts "place #{p}" }
  f.puts "verdict #{failed == 0 ? 'PASS' : 'FAIL'} #{failed} gaps under the rules' figures"
end
