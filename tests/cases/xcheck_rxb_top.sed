# host_last loses its reset, so it stays unknown until the first beat loads it
/host_last <= 1'b0;/d
