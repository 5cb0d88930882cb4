# Supply connections after placement

# Connect the supply pins of the buffers and resized cells that placement added, by the grid's own rules
global_connect
