# cell_last loses its reset, so it stays unknown until the first cell loads it
/cell_last <= 1'b0;/d
