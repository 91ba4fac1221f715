# Supplies of the cells added since the grid was built (port, scan and repair buffers)
global_connect
