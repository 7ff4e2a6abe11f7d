# Line-end spacing and bend rules of the ASAP7 design rule manual, over the whole die

if !$input || !$report
  raise "short_edges.drc needs -rd input=GDS and -rd report=LYRDB (and -rd top_cell=NAME)"
end
$top_cell ? source($input, $top_cell) : source($input)

# KLayout reads a relative report path against the layout's folder, so it is made absolute here
report("ASAP7 line ends and bends", File.expand_path($report))

deep
threads(($threads || 4).to_i)

# The stream writes block pins on the pin datatype (251) alone, so those shapes count as metal
def metal(number)
  input(number, 0) + input(number, 251)
end

# Tip spacing by edge length (ASAP7 design rule manual, M1-M3 design rules)
[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  edges = metal(number).edges
  tiny = edges.with_length(nil, 24.nm)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  short = edges.with_length(nil, 36.nm + 1.dbu)
  long = edges.with_length(36.nm + 1.dbu, nil)

  short.separation(long, 25.nm, projection).flatten.output("#{name}.S.2",
    "#{name}.S.2 : Min. tip-to-side spacing, one edge <= 36 nm and the other > 36 nm : 25 nm")
  middle.space(27.nm, projection).flatten.output("#{name}.S.3",
    "#{name}.S.3 : Min. tip-to-tip spacing, both edges >= 24 nm and <= 36 nm : 27 nm")
  tiny.space(31.nm, projection).flatten.output("#{name}.S.4",
    "#{name}.S.4 : Min. tip-to-tip spacing, both edges < 24 nm : 31 nm")
  middle.separation(tiny, 31.nm, projection).flatten.output("#{name}.S.5",
    "#{name}.S.5 : Min. tip-to-tip spacing, one edge >= 24 nm and <= 36 nm and the other < 24 nm : 31 nm")
end

# The manual has no bend rule below M4, and nearly every cell of the kit bends M1, so M1 to M3
# are left out of the bend rule.

# Line ends on adjacent tracks and bends (ASAP7 design rule manual, M4-M5 and M6-M7 design rules)
[["M4", 40, :horizontal], ["M5", 50, :vertical], ["M6", 60, :horizontal], ["M7", 70, :vertical]].each do |name, number, direction|
  layer = metal(number)
  if direction == :horizontal
    tips = layer.edges(convex).with_angle(90)
    back = [-1.nm, 0]
  else
    tips = layer.edges(convex).with_angle(0)
    back = [0, -1.nm]
  end
  forward = tips & (layer - layer.moved(*back))
  backward = tips & (layer - layer.moved(-back[0], -back[1]))

  # The square metric reaches the adjacent track (24 or 32 nm away) but not the next one, and a
  # projection of zero leaves the tips of one track to the kit's deck. Tips that line up exactly
  # are 0 nm apart, which the check does not see, so the forward tips are moved back by 1 nm and
  # the limit is raised to match.
  forward.moved(*back).separation(backward, 41.nm, square, projection_limits(0, 1.dbu)).flatten.output("#{name}.S.3",
    "#{name}.S.3 : Min. tip-to-tip spacing of two polygons on adjacent tracks without a parallel run : 40 nm")

  # Ends that face one way on adjacent tracks are either in line or at least 40 nm apart
  staggered = forward.enclosing(forward, 40.nm, square, projection_limits(0, 1.dbu)) +
              backward.enclosing(backward, 40.nm, square, projection_limits(0, 1.dbu))
  staggered.flatten.output("#{name}.S.4",
    "#{name}.S.4 : Min. tip-to-tip spacing of two polygons on adjacent tracks with a parallel run : 40 nm")

  layer.corners(90).flatten.output("#{name}.AUX.3", "#{name}.AUX.3 : #{name} may not bend")
end

# Tip spacing by edge length (ASAP7 design rule manual, M8-M9 design rules)
[["M8", 80], ["M9", 90]].each do |name, number|
  edges = metal(number).edges
  short = edges.with_length(nil, 80.nm)
  long = edges.with_length(80.nm, nil)

  short.separation(long, 43.nm, projection).flatten.output("#{name}.S.2",
    "#{name}.S.2 : Min. tip-to-side spacing, one edge < 80 nm and the other >= 80 nm : 43 nm")
  short.space(46.nm, projection).flatten.output("#{name}.S.3",
    "#{name}.S.3 : Min. tip-to-tip spacing, both edges < 80 nm : 46 nm")
end
