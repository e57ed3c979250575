# A slice GDS with an empty hj_slice cell, for the test of the flat merge
import pya

layout = pya.Layout()
layout.create_cell("hj_slice")
layout.write(out_file)
