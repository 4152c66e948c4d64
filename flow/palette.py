import os

import pya

# a picture of cells has few colours, so an indexed palette keeps the file small
image = pya.QImage(os.environ["IN"])
# a picture of a whole die is drawn at the scale at which cells show, then made smaller
if "WIDTH" in os.environ:
    image = image.scaledToWidth(int(os.environ["WIDTH"]), pya.Qt.SmoothTransformation)
image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ColorOnly | pya.Qt.ThresholdDither).save(os.environ["OUT"], "PNG", 9)
