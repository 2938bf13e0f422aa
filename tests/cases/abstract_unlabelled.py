import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    for text in list(shapes.each(db.Shapes.STexts)):
        shapes.erase(text)
layout.write(target)
