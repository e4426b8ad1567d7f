b5c5c4623a233cdc0f80b48b88e34cbcf510dbf0b0e50c92fa488e33bd1369dd  eca_port/6_final.gds
9cf0ee07f9b8ec03409d8c6f050e9fc699ce122537711398854106d56ab14e38  eca/6_final.gds
