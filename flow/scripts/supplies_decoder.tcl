# Repair buffers added during placement come without supply connections, and
# the global connection rules of the grid script are kept in the database.
global_connect
