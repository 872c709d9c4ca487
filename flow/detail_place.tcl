# Supply pins of the cells that the step added
global_connect
