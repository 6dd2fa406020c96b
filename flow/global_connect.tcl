# Supply pins of new cells

# Placement adds buffers after the grid is built, and they join the supply
# nets only through the grid's global connection rules.
global_connect
