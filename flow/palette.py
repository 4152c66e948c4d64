import os

import pya

# a picture of cells has few colours, so an indexed palette keeps the file small
image = pya.QImage(os.environ["IN"])
image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ColorOnly | pya.Qt.ThresholdDither).save(os.environ["OUT"], "PNG", 9)
