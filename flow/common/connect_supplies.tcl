# Connect the supplies

# Buffers and resized cells that a step adds come without supply
# connections, so every step that adds cells ends with this.
global_connect
