# Layout picture for the documents
#
# klayout -zz -rd source=FULL.png -rd target=SMALL.png -rd width=800 -r scripts/shrink_image.py
# Scales a picture to the width and to 256 colours, and fails if it stays over 300 KB.

import os
import sys

import pya

image = pya.QImage(source)
if image.isNull():
    print(f"shrink_image: cannot read {source}")
    sys.exit(1)

small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target, "PNG"):
    print(f"shrink_image: cannot write {target}")
    sys.exit(1)

size = os.path.getsize(target)
print(f"shrink_image: {target} {small.width()} x {small.height()} px, {size // 1024} KB")
if size > 300 * 1024:
    print(f"shrink_image: {target} is over 300 KB")
    sys.exit(1)
