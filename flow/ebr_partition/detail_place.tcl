# buffers added by placement repair come without supply connections
global_connect
