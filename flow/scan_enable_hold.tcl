# The scan enable reaches every scan flop and clock gate, about 19,000 pins in a partition. The
# resizer's repair inside timing-driven placement does not finish on a net of that size, so the
# net is kept out of it here and given its own buffer tree once the cells are placed.
set_dont_touch [get_nets scan_en]
