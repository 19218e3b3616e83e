# Flops take their scan twins here, before the grid, because scan_replace fails on IHP once
# the grid is built.
scan_replace
