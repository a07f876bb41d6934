# Supplies of the buffers added by repair
global_connect
