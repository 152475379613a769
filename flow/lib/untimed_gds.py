import pya

layout = pya.Layout()
layout.read(in_file)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.gds2_libname = layout.meta_info_value("libname") or "LIB"
layout.write(out_file, options)
