# Supply pins of cells added since the grid was built (placement and repair buffers)
global_connect
