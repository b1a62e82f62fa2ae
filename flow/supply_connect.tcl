# ties the supply pins of cells that placement added (port, repair and timing buffers) to VDD and VSS,
# by the grid's own connection rules; reads and writes the detailed placement
global_connect
