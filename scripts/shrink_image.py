# ==============================================================================
# shrink_image.py    Scale a layout picture for the run records
# ==============================================================================
# Run as: klayout -zz -rd source=IN.png -rd target=OUT.png -rd width=360 -r scripts/shrink_image.py

import pya

image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(target):
    raise RuntimeError("cannot write " + target)
