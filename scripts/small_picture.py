# Small copy of the layout picture

import pya

# scale the picture to the given width
picture = pya.QImage(source)
small = picture.scaledToWidth(int(width), pya.Qt_TransformationMode.SmoothTransformation)
if not small.save(target):
    raise RuntimeError("cannot write " + target)
print("Picture: wrote " + target)
