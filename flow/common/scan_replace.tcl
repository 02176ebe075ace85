# SCAN FLOPS
# scan_replace has to run before the grid is built, where it crashes on
# this kit. The chains are stitched after global placement.
scan_replace
