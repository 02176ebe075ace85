# Repair and port buffers arrive after the grid, unconnected to it.
global_connect
