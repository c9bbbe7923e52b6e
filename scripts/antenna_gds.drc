# ============================================================================
# antenna_gds.drc : sky130 antenna ratios on a GDS, stage by stage
# ============================================================================
#
# KLayout deck: klayout -b -r scripts/antenna_gds.drc -rd input=GDS
#     -rd topcell=NAME -rd report=FILE.lyrdb [-rd threads=N]
#
# Reads the whole layout, macros included, so the metal and gates inside a
# hardened block or an SRAM count with the top's wires. Each metal and cut
# layer is judged in the state that the wafer is in when it is etched: the
# nets are those joined by that layer and the layers below it, so a driver
# or a diode protects a wire only from the layer that joins it to the wire.
#
# Limits are the technology LEF's (sky130_fd_sc_hd.tlef): for each routing
# layer the side area (perimeter times THICKNESS) over the gate area joined
# to it, against ANTENNADIFFSIDEAREARATIO at the diffusion area joined to
# it; for each cut layer the cut area over the gate area, against
# ANTENNADIFFAREARATIO. Gates are poly over diffusion, diffusion is the
# rest of the diffusion layer. Each stage prints one line,
# "antenna STAGE: N gates over the limit", and writes its gates, with the
# ratio, limit, gate area and diffusion area of their net, to the report.
# Poly under a resistor marker (66/13, and 66/15, which the tie cell conb_1
# uses) is a device, as in the kit's LVS, and does not join its two ends: a
# tie cell's output is then judged without the supply's diffusion, as
# check_antennas judges it from the cell's LEF, which gives HI and LO no
# diffusion area.

source($input, $topcell)
report("antenna ratios by stage", $report)
deep
threads(($threads || "4").to_i)

diff  = input(65, 20)
poly  = input(66, 20)
licon = input(66, 44)
li1   = input(67, 20)
mcon  = input(67, 44)
met1  = input(68, 20)
via   = input(68, 44)
met2  = input(69, 20)
via2  = input(69, 44)
met3  = input(70, 20)
via3  = input(70, 44)
met4  = input(71, 20)
via4  = input(71, 44)
met5  = input(72, 20)
resistor = input(66, 13) + input(66, 15)

gate = poly & diff
sd   = diff - poly
wire = poly - resistor

# The front end: gates, their poly and the diffusion meet li1 through licon.
connect(gate, wire)
connect(wire, licon)
connect(sd, licon)

# A piecewise linear limit over the joined diffusion area d, as written in
# the LEF: ( ( d0 r0 ) ( d1 r1 ) ... ), held flat beyond the last point.
def pwl(points)
  expr = points[-1][1].to_s
  (points.size - 1).downto(1) do |i|
    x0, y0 = points[i - 1]
    x1, y1 = points[i]
    slope = (y1 - y0) / (x1 - x0)
    expr = "(d <= #{x1} ? #{y0} + (d - #{x0}) * #{slope} : #{expr})"
  end
  expr
end

LI_SIDE    = [[0.0, 75.0], [0.0125, 75.0], [0.0225, 85.125], [22.5, 10200.0]]
METAL_SIDE = [[0.0, 400.0], [0.0125, 400.0], [0.0225, 2609.0], [22.5, 11600.0]]
MCON_AREA  = [[0.0, 3.0], [0.0125, 3.0], [0.0225, 3.405], [22.5, 408.0]]
VIA_AREA   = [[0.0, 6.0], [0.0125, 6.0], [0.0225, 6.81], [22.5, 816.0]]

# name, layer joined from below, the layer judged, side thickness (none for
# a cut, which is judged by area), limit
stages = [
  ["li1",  licon, li1,  0.1,  LI_SIDE],
  ["mcon", li1,   mcon, nil,  MCON_AREA],
  ["met1", mcon,  met1, 0.35, METAL_SIDE],
  ["via",  met1,  via,  nil,  VIA_AREA],
  ["met2", via,   met2, 0.35, METAL_SIDE],
  ["via2", met2,  via2, nil,  VIA_AREA],
  ["met3", via2,  met3, 0.8,  METAL_SIDE],
  ["via3", met3,  via3, nil,  VIA_AREA],
  ["met4", via3,  met4, 0.8,  METAL_SIDE],
  ["via4", met4,  via4, nil,  VIA_AREA],
  ["met5", via4,  met5, 1.2,  METAL_SIDE],
]

stages.each do |name, below, layer, thickness, points|
  connect(below, layer)
  measure = thickness ? "perimeter(m) * #{thickness}" : "area(m)"
  ratios = evaluate_nets(gate, { "m" => layer, "s" => sd },
    "var d = area(s); put('ratio', #{measure} / area); put('limit', #{pwl(points)}); " \
    "put('gate', area); put('diff', d)")
  over = ratios.selected_if("value('ratio') > value('limit')")
  over.output(name, "#{name}: #{thickness ? 'side' : 'cut'} area over gate area above the limit")
  puts "antenna #{name}: #{over.count} gates over the limit"
  ratios.forget
end
