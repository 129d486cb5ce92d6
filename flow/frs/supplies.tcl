# cells that placement, the tree and repair added join the grid's supply nets
global_connect
