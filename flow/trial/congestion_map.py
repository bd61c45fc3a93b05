# Route trial congestion map
#
# klayout -zz -rd results=DIR -rd target=PNG -r flow/trial/congestion_map.py

import re
import sys

import pya

sys.path.insert(0, "flow/trial")
import measure  # noqa: E402
from measure import WIDTH, HEIGHT, DIE, read_drawn, read_guides  # noqa: E402

SCALE = 0.5
MARGIN = 10


def to_pixels(x, y):
    return MARGIN + x * SCALE, MARGIN + (DIE[1] - y) * SCALE


def rectangle(x1, y1, x2, y2):
    left, top = to_pixels(x1, y2)
    right, bottom = to_pixels(x2, y1)
    return pya.QRectF(left, top, max(right - left, 1.0), max(bottom - top, 1.0))


image = pya.QImage(int(DIE[0] * SCALE) + 2 * MARGIN, int(DIE[1] * SCALE) + 2 * MARGIN, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, False)

# Draw the die, the partitions and the SRAMs
painter.setPen(pya.QPen(pya.QColor(0, 0, 0)))
painter.setBrush(pya.QBrush(pya.QColor(245, 245, 245)))
painter.drawRect(rectangle(0, 0, DIE[0], DIE[1]))
painter.setBrush(pya.QBrush(pya.QColor(210, 210, 210)))
measure.locate_partitions(f"{results}/groute.def")
for left, bottom, _ in measure.PARTITIONS.values():
    painter.drawRect(rectangle(left, bottom, left + WIDTH, bottom + HEIGHT))
definition = open(f"{results}/groute.def").read()
for match in re.finditer(r"- \S+ (RM_IHPSG13_1P_(\d+)x(\d+)\S*) \+ \w+ \( (\d+) (\d+) \)", definition):
    x, y = int(match.group(4)) / 1000, int(match.group(5)) / 1000
    width = 416.64 if match.group(3) == "32" else 784.48
    painter.drawRect(rectangle(x, y, x + width, y + 191.34))

# Draw the TopMetal2 guides and drawn runs over the partitions in green
guides = read_guides(f"{results}/groute.guide")
for net, boxes in read_drawn(f"{results}/groute.def")[0].items():
    guides[net].extend(boxes)
painter.setPen(pya.QPen(pya.QColor(0, 150, 0)))
painter.setBrush(pya.QBrush(pya.QColor(0, 150, 0)))
for boxes in guides.values():
    for x1, y1, x2, y2, layer in boxes:
        if layer == "TopMetal2" and x2 - x1 > 50:
            painter.drawRect(rectangle(x1, (y1 + y2) / 2 - 1, x2, (y1 + y2) / 2 + 1))

# Mark each gcell over capacity, darker red for more overflow
report = open(f"{results}/groute.congestion.rpt").read()
pattern = re.compile(r"congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
painter.setPen(pya.QPen(pya.Qt.NoPen))
for match in pattern.finditer(report):
    overflow = int(match.group(1))
    shade = max(0, 200 - 40 * overflow)
    painter.setBrush(pya.QBrush(pya.QColor(255, shade, shade)))
    painter.drawRect(rectangle(*(float(match.group(index)) for index in range(2, 6))))

# Outline the placement regions in blue
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(0, 0, 220)), 2.0))
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
regions = definition[definition.index("\nREGIONS "):definition.index("END REGIONS")]
for match in re.finditer(r"- \S+ \( (\d+) (\d+) \) \( (\d+) (\d+) \)", regions):
    painter.drawRect(rectangle(*(int(match.group(index)) / 1000 for index in range(1, 5))))
painter.end()

if not image.save(target, "PNG"):
    print(f"congestion_map: cannot write {target}")
    sys.exit(1)
print(f"congestion_map: wrote {target}")
