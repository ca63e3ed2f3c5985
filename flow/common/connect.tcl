# Supply pins of the buffers that repair added since the grid was built
global_connect
