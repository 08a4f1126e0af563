import pya

# The stream is written again without its dates, so that an unchanged
# layout keeps its checksum and sign-off is not run again for nothing.
layout = pya.Layout()
layout.read(source)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
