import pya

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

GATE_SIDE = 0.5     # gate of 0.25 um2


def box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2)


layout = pya.Layout()
layout.dbu = 0.001
case = layout.create_cell(topcell)

# CLIPPED COPY
if window != "none":
    source = pya.Layout()
    source.read(gds_in)
    x1, y1, x2, y2 = (float(v) for v in window.split(","))
    clipped = source.cell(source.clip(source.cell(topcell).cell_index(), box(x1, y1, x2, y2)))
    clipped.flatten(True)
    for layer_index in source.layer_indexes():
        case.shapes(layout.layer(source.get_info(layer_index))).insert(clipped.shapes(layer_index))

# PLANTED GATES
# Each entry of gates is x,y,ratio in um, with ,metal2 for a diode that
# joins the gate on Metal2 alone. The Metal1 plate gives the ratio.
for entry in gates.split():
    fields = entry.split(",")
    gx, gy, ratio = (float(v) for v in fields[:3])
    plate_area = ratio * GATE_SIDE * GATE_SIDE
    plate_width = 8.0
    plate_height = plate_area / plate_width
    case.shapes(layout.layer(*ACTIV)).insert(box(gx, gy, gx + 1.0, gy + GATE_SIDE))
    case.shapes(layout.layer(*GATPOLY)).insert(box(gx + 0.25, gy - 0.3, gx + 0.75, gy + 1.5))
    case.shapes(layout.layer(*CONT)).insert(box(gx + 0.42, gy + 1.1, gx + 0.58, gy + 1.26))
    case.shapes(layout.layer(*METAL1)).insert(box(gx + 0.3, gy + 1.0, gx + 0.3 + plate_width, gy + 1.0 + plate_height))

    # The kit's deck counts this diode for the whole net, although the
    # Metal1 plate charges before Metal2 joins it.
    if fields[3:] == ["metal2"]:
        dx = gx + 10.0
        dy = gy + 1.0
        case.shapes(layout.layer(*ACTIV)).insert(box(dx, dy, dx + 0.6, dy + 0.6))
        case.shapes(layout.layer(*CONT)).insert(box(dx + 0.22, dy + 0.22, dx + 0.38, dy + 0.38))
        case.shapes(layout.layer(*METAL1)).insert(box(dx + 0.05, dy + 0.05, dx + 0.55, dy + 0.55))
        case.shapes(layout.layer(*VIA1)).insert(box(dx + 0.2, dy + 0.2, dx + 0.39, dy + 0.39))
        case.shapes(layout.layer(*VIA1)).insert(box(gx + 7.8, dy + 0.2, gx + 7.99, dy + 0.39))
        case.shapes(layout.layer(*METAL2)).insert(box(gx + 7.6, dy + 0.1, dx + 0.5, dy + 0.5))

layout.write(gds_out)
