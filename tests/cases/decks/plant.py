# Run by klayout -b with gds_in, gds_out, topcell, window (x1,y1,x2,y2 in um)
# (or none) and gates, a list of x,y,ratio for each planted gate.
import pya

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)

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
# Each gate has no diffusion on its net, so its whole Metal1 plate counts
# against the gate's area from the first metal on.
for entry in gates.split():
    gx, gy, ratio = (float(v) for v in entry.split(","))
    plate_area = ratio * GATE_SIDE * GATE_SIDE
    plate_width = 8.0
    plate_height = plate_area / plate_width
    case.shapes(layout.layer(*ACTIV)).insert(box(gx, gy, gx + 1.0, gy + GATE_SIDE))
    case.shapes(layout.layer(*GATPOLY)).insert(box(gx + 0.25, gy - 0.3, gx + 0.75, gy + 1.5))
    case.shapes(layout.layer(*CONT)).insert(box(gx + 0.42, gy + 1.1, gx + 0.58, gy + 1.26))
    case.shapes(layout.layer(*METAL1)).insert(box(gx + 0.3, gy + 1.0, gx + 0.3 + plate_width, gy + 1.0 + plate_height))

layout.write(gds_out)
