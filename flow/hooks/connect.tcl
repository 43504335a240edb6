# Supplies of new cells

# Port and repair buffers come without supply connections
global_connect
