# Generates the cases of the short-edge gap check (flow/common/gaps.drc):
#   klayout -b -r tests/gaps/cases.rb -rd out=FOLDER
# good.gds holds a gap of every class at the least legal width; each
# bad_*.gds holds one gap that its class must fail.
# Shapes are on M3 (GDS 30/0), 18 nm wide, in nm below.
out = $out or raise "cases: no output folder given (-rd out=...)"

def write(path, &blk)
  ly = RBA::Layout.new
  ly.dbu = 0.001
  top = ly.create_cell("gaps_case")
  m3 = ly.layer(30, 0)
  blk.call(lambda { |x0, y0, x1, y1| top.shapes(m3).insert(RBA::Box.new(x0, y0, x1, y1)) })
  ly.write(path)
end

# a vertical line (end edges 18 nm) from y0 to y1 at x
def vline(box, x, y0, y1) box.call(x, y0, x + 18, y1) end
# a horizontal line (end edges 18 nm) from x0 to x1 at y
def hline(box, y, x0, x1) box.call(x0, y, x1, y + 18) end
# a pad with 34 nm sides (mid) and 80 nm top and bottom (side)
def pad(box, x, y) box.call(x, y, x + 80, y + 34) end
# a vertical line of width w (end edges w nm) from y0 to y1 at x
def wline(box, w, x, y0, y1) box.call(x, y0, x + w, y1) end

write("#{out}/good.gds") do |box|
  vline(box, 0, 0, 1000); vline(box, 36, 0, 1000)             # side to side at 18 nm
  vline(box, 2000, 0, 500); vline(box, 2000, 531, 1000)        # end to end at 31 nm
  box.call(4000, 525, 5000, 625); vline(box, 4400, 0, 500)     # end to side at 25 nm
  pad(box, 6000, 0); pad(box, 6107, 0)                         # mid to mid at 27 nm
  pad(box, 8000, 0); hline(box, 8, 7469, 7969)                 # end to mid at 31 nm
  pad(box, 10000, 0); vline(box, 10105, -500, 500)             # mid to side at 25 nm
  wline(box, 24, 12000, 0, 500); wline(box, 30, 12000, 527, 1000)  # a 24 nm end 27 nm from a 30 nm one
  wline(box, 23, 14000, 0, 500); wline(box, 24, 14000, 531, 1000)  # a 23 nm end 31 nm from a 24 nm one
end
write("#{out}/bad_under18.gds") do |box|
  vline(box, 0, 0, 1000); vline(box, 34, 0, 1000)             # side to side at 16 nm
end
write("#{out}/bad_notch.gds") do |box|
  box.call(0, 0, 100, 18); vline(box, 0, 0, 1000); vline(box, 32, 0, 1000)   # a notch of 14 nm
end
write("#{out}/bad_end_end.gds") do |box|
  vline(box, 0, 0, 500); vline(box, 0, 528, 1000)             # end to end at 28 nm
end
write("#{out}/bad_end_end_14.gds") do |box|
  vline(box, 0, 0, 500); vline(box, 0, 514, 1000)             # end to end at 14 nm, as at a partition's edge
end
write("#{out}/bad_end_mid.gds") do |box|
  pad(box, 1000, 0); hline(box, 8, 478, 978)                  # end to mid at 22 nm
end
write("#{out}/bad_end_side.gds") do |box|
  box.call(0, 520, 1000, 620); vline(box, 400, 0, 500)        # end to side at 20 nm
end
write("#{out}/bad_mid_mid.gds") do |box|
  pad(box, 0, 0); pad(box, 104, 0)                            # mid to mid at 24 nm
end
write("#{out}/bad_mid_side.gds") do |box|
  pad(box, 0, 0); vline(box, 101, -500, 500)                  # mid to side at 21 nm
end
write("#{out}/bad_end_mid_28.gds") do |box|
  pad(box, 1000, 0); hline(box, 8, 472, 972)                  # end to mid at 28 nm
end
write("#{out}/bad_mid_mid_24.gds") do |box|
  wline(box, 24, 0, 0, 500); wline(box, 30, 0, 526, 1000)     # a 24 nm end 26 nm from a 30 nm one
end
